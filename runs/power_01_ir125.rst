Power 1: static drop at 1.25 times the workload, both levels added
==================================================================

The requirement is a static drop of 3% a rail at 1.25 times the peak
workload. The sign-off command judges each level alone at the workload, against
its own share (top 1.8%, partition 0.6%). We scaled its voltage tables by
1.25, because static drop scales with the current on a fixed grid, and added
the two levels at each partition instance with ``scripts/ir_combine.py``.

The tables are those of two whole sign-off runs: top run 35 (routed DEF of
commit ``6f6f814``) and partition run 8, whose layout top run 35 was built
over. We worked on copies of both runs' tables and of top run 35's DEF and
partition abstract, taken before any later change of the grid:

.. code-block:: text

   make ir-maps ir-combine IR_TOP=<copy>/krg_top/ir IR_PARTITION=<copy>/krg_partition/ir \
     POWER_DEF=<copy>/6_final.def POWER_PARTITION_LEF=<copy>/krg_partition.lef IR_MAP_DIR=runs

Results
-------

.. code-block:: text

   net  instance           top at pins  own worst  combined      %  worst point
   VDD  u_partition0           0.50 mV    3.85 mV   4.36 mV  0.622  (215.33, 524.54) u_partition0/u_window.g_macro\[1\].u_regfile.u_macro
   VDD  u_partition1           0.03 mV    3.85 mV   3.88 mV  0.555  (215.33, 380.54) u_partition1/u_window.g_macro\[1\].u_regfile.u_macro
   VDD  krg_top own cells     16.78 mV    0.00 mV  16.78 mV  2.397  (33.51, 614.02) u_job_queue.u_ram.u_macro
   VSS  u_partition0           0.20 mV    4.88 mV   5.08 mV  0.726  (208.50, 539.46) u_partition0/clkbuf_macro_87852
   VSS  u_partition1           0.02 mV    4.88 mV   4.90 mV  0.699  (208.50, 395.46) u_partition1/clkbuf_macro_87852
   VSS  krg_top own cells     17.85 mV    0.00 mV  17.85 mV  2.550  (33.51, 613.63) u_job_queue.u_ram.u_macro
   ir combine: PASS: every rail within 3.0% at 1.25 times the load

==================================  ===============  ===============  ===============  ===============
Worst drop                          VDD, workload    VDD, 1.25x       VSS, workload    VSS, 1.25x
==================================  ===============  ===============  ===============  ===============
Top's own cells (top run 35)        13.4 mV, 1.92%   16.8 mV, 2.40%   14.3 mV, 2.04%   17.9 mV, 2.55%
Partition alone (partition run 8)   3.08 mV, 0.44%   3.85 mV, 0.55%   3.90 mV, 0.56%   4.88 mV, 0.70%
Both added, worst instance          3.49 mV, 0.50%   4.36 mV, 0.62%   4.07 mV, 0.58%   5.08 mV, 0.73%
Limit                                                21.0 mV, 3%                       21.0 mV, 3%
==================================  ===============  ===============  ===============  ===============

The worst instance on both rails is ``u_partition0``, the northern one,
because the top's drop grows towards the north strip with its memories. The
partition's own worst points set the rest: on VDD the register file macro
``u_window.g_macro[1].u_regfile.u_macro``, whose current enters the grid near
its centre, and on VSS the clock buffer ``clkbuf_macro_87852`` beside the
register files (``runs/partition_08_ir.rst``). The worst point of each rail on
the whole die is still the job queue SRAM in the north-west corner of the top,
which the top's metals feed from one side only: 2.40% and 2.55% at 1.25
times, within 3%.

Left for the top at a partition's pins at 1.25 times is 21.0 - 3.85 =
17.2 mV on VDD and 21.0 - 4.88 = 16.1 mV on VSS, that is 13.7 mV (1.96%) and
12.9 mV (1.84%) at the workload.

Maps
----

Drawn by ``scripts/ir_map.py`` (``make ir-maps`` and ``make ir-combine``),
worst drop per square of 2 um (top) or 1 um (partition). Each title names the
run and the scaling:

* ``ir125_top_vdd.png``, ``ir125_top_vss.png``: top run 35 times 1.25, full
  red at 2.25% (the top's 1.8% share times 1.25),
* ``ir125_partition_vdd.png``, ``ir125_partition_vss.png``: partition run 8
  times 1.25, full red at 0.75%,
* ``ir125_combined_vdd.png``, ``ir125_combined_vss.png``: both added, full
  red at 3%.

Caveats
-------

Top run 35's drop analysis draws no current in the partitions. Its tables
hold the top's own cells alone (34.1 mW of the 540 mW in all), so the top's
drop at the partitions' pins (0.50 mV at most) is far below what the
partitions' own 506 mW will cause. A configuration change now in progress
adds the partitions' current to the top's analysis, and these figures will
be redone from the next top run. The M9 straps, which become several straps
of at most 2 um, will change the top's figures as well.

The top's voltage table has one node per instance terminal, which the solver
joins to all of the terminal's pin shapes, so it gives one drop an instance
and rail rather than one per M6 pin or via stack. ``ir_combine.py`` takes
every node of the table that lies on the instance and adds the nearest one to
each point of the partition's map, so it needs no change if the table gets
finer.

The check was seen to fail on a planted input, the partition's VDD table with
every drop six times as large:

.. code-block:: text

   VDD  u_partition0           0.50 mV   23.13 mV  23.63 mV  3.376  (215.33, 524.54) u_partition0/u_window.g_macro\[1\].u_regfile.u_macro
   ir combine: FAIL: over 3.0%: VDD u_partition0 3.376%; VDD u_partition1 3.308%; VDD u_partition2 3.306%; VDD u_partition3 3.308%

Strap plan
----------

``make strap-plan`` on the same copy of top run 35 wrote the package table
(``doc/package.rst``), and ``make strap-plan-check`` found it in agreement
with the grid and the plan:

.. code-block:: text

   strap plan: bump 65, feed 975, pin 88, strap M8 104, strap M9 10, via M7-M8 2288, via M8-M9 520
   PASS  table against the grid
   PASS  bumps and feed points
   PASS  strap widths and pitch
   PASS  via arrays at strap crossings
   PASS  partition supply pins

With one strap row taken out of the table, and with one strap's width changed
from 1.6 to 1.2 um, it failed:

.. code-block:: text

   FAIL  table against the grid: 1
         M9.VDD.3: in the grid but not in the table
   FAIL  table against the grid: 1
         M8.VSS.7: width_um is '1.200' in the table, '1.600' in the grid

A plan with 2 um M9 straps against top run 35's grid failed on the widths of
all ten M9 straps, and a DEF with one M8 strap removed failed on the pitch
and on the partition pin under it.
