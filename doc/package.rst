krg_top power interface for the package
=======================================

``krg_top`` is fed from a flip-chip bump array over the whole die. Each bump
lands on M9 straps of its own net, M8 straps run across the die below them,
and the four partitions take their supply from the M8 straps through via
stacks down to their M6 pins. The grid and the sign-off feed points are built
from one plan, ``flow/scripts/top_plan.py``, as ``flow/top/power.rst``
describes.

The figures below are those of the routed top of top run 35, built over the
partition of partition run 8. Its M9 straps are 6 um wide, while the DRC deck
allows 2 um at most (rule M9.W.5 failed in top run 35), so M9 is being
rebuilt from straps of at most 2 um, and the M9, V8 and feed point figures
below will change. The table and its check follow whatever the grid holds,
and must be run again after every change of the grid.

The table
---------

``make strap-plan`` writes ``build/top/strap_plan.csv`` from the routed DEF,
the plan and the sign-off feed points. Each row is one bump, strap, via array,
feed point or partition supply pin. Lengths are in um.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``item``
     - Name of the row, such as ``bump.2.7`` (column 2, row 7), ``M9.VSS.3``,
       ``V8.VDD.41``, ``feed.VDD.16`` or ``u_partition1.VSS.4``
   * - ``kind``
     - ``bump``, ``strap``, ``via``, ``feed`` or ``pin``
   * - ``net``, ``layer``
     - Supply net, and the layer (``M7-M8`` for a via array, ``bump`` for a bump)
   * - ``instance``
     - Partition instance of a pin
   * - ``x_um``, ``y_um``
     - Centre, or the point of a feed point
   * - ``x_min_um`` to ``y_max_um``
     - Box of the shape, or the pad of a bump
   * - ``width_um``
     - Strap or pin width, or the pad size of a bump
   * - ``cuts``
     - Cuts of a via array, or the V6 cuts on a pin
   * - ``stacks``
     - Via stacks from a pin up to its M8 strap
   * - ``related``
     - Straps under a bump, straps joined by a via array, the bump and strap of
       a feed point, the M8 strap over a pin

Bump map
--------

The array is centred on the die (239.436 x 625.86 um) at a 50 um pitch in
both directions: 5 columns and 13 rows, 65 bumps. The bump in column c and
row r is centred at (19.718 + 50c, 12.93 + 50r) um and is VDD when c + r is
even, so VDD and VSS alternate in both directions. That gives 33 VDD and
32 VSS bumps. The bump at the south-west corner, (19.718, 12.93), is VDD.

The plan reserves a 16 um square pad around each centre for the feed points.
The bump's own pad and opening are for the package design to set within it.

Straps
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Straps a net
     - Pitch a net
     - Extent
     - Position
   * - M9
     - north-south
     - 6.0 um
     - 5
     - 50 um
     - whole die height
     - one VDD and VSS pair under each bump column, VDD at x = 12.718 to
       18.718 + 50k, VSS 2 um east of it
   * - M8
     - east-west
     - 1.6 um
     - 52
     - 12 um
     - whole die width
     - VDD centred at y = 2.64 + 12k, VSS at y = 8.64 + 12k

The M7 straps (0.544 um, a pair every 10.8 um) and the M5 and M6 straps of
the top's cell strips stay inside the die and are not part of the table.

Via arrays
----------

.. list-table::
   :header-rows: 1

   * - Cut layer
     - Between
     - Arrays a net
     - Cuts an array
     - Array
     - Where
   * - V7
     - M7 and M8
     - 1,144
     - 147 (21 x 7), 32 nm cuts at 46 nm spacing
     - 0.544 x 1.6 um
     - every crossing of an M7 and an M8 strap of one net
   * - V8
     - M8 and M9
     - 260
     - 742 (14 x 53), 40 nm cuts at 74 nm spacing
     - 6.0 x 1.6 um
     - every crossing of an M8 and an M9 strap of one net

Feed points
-----------

Sign-off feeds each net only at its bumps, through 15 points a bump on the
bump's own M9 strap: three across the strap (at 1/6, 1/2 and 5/6 of its
width) and five along it (-6, -3, 0, 3 and 6 um from the bump centre). That
gives 495 points on VDD and 480 on VSS. ``signoff/krg_top.sources.toml`` holds
them and ``make top-sources`` writes it from the plan.

Partition supply pins
---------------------

The partitions are placed unrotated at x = 21.12 um, with their origins at
y = 8.64, 152.64, 296.64 and 440.64 um (``u_partition3`` to
``u_partition0``). Each has 11 M6 pin straps a net, 0.288 um wide and
198.8 um long, VDD at y = 6 + 12k and VSS at y = 12 + 12k um in its own
frame. That is 88 pins in all. Every pin lies under an M8 strap of its net,
and the M7 straps that cross it carry a V6 array (28 cuts) and a V7 array
above it. A VDD pin has 19 such stacks and a VSS pin 18.

Currents
--------

The current is the sign-off power at the workload (TT) at the 0.7 V supply:
the top's own cells (top run 35) and four partitions (partition run 8). The
share of each bump and pin is the even one. The top's own sign-off run does
not yet draw the partitions' current, so it gives no split between bumps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - 1.25 x workload
   * - Power of the top's own cells (top run 35)
     - 34.1 mW
     - 42.7 mW
   * - Power of four partitions (4 x 126.6 mW, partition run 8)
     - 506.2 mW
     - 632.8 mW
   * - Power in all
     - 540.4 mW
     - 675.4 mW
   * - Current in each rail (VDD, VSS)
     - 772 mA
     - 965 mA
   * - Current in a VDD bump (33 bumps)
     - 23.4 mA
     - 29.2 mA
   * - Current in a VSS bump (32 bumps)
     - 24.1 mA
     - 30.2 mA
   * - Current of one partition, each rail
     - 180.8 mA
     - 226.0 mA
   * - Current in a partition pin (11 a net)
     - 16.4 mA
     - 20.5 mA

The requirement for the grid is a static drop of 3% a rail at 1.25 times the
peak workload. ``runs/power_01_ir125.rst`` adds both levels' drops at that
load.

Checking the table
------------------

``make strap-plan-check`` reads the routed DEF again and exits 1 on any of
these:

* a row of the table that differs from the grid, or is missing from either,
* a bump of the plan without an M9 strap of its net under it or without feed
  points, or a feed point outside the pads of its net or off its straps,
* a strap whose width is not the plan's, or a strap missing from the plan's
  pitch between the edges of the core, or no VDD strap at the plan's offset,
* a crossing of an M8 and an M9 strap of one net without a via array,
* a partition supply pin without an M8 strap of its net over it or without
  a via stack up to it.

Both targets take the paths of their inputs as variables (``POWER_DEF``,
``POWER_PARTITION_LEF``, ``POWER_SOURCES``, ``STRAP_PLAN`` and others in
``flow/power.mk``).
