ECO run 1: release 1.2's queue-full bit as a metal-only fix
===========================================================

Release 1.2 adds STATUS[3], high while the job queue has no room, and sets
the ID's metal revision to 1. The change is made on release 1.1's final top
database (top run 62) with the spares of cluster c002 and nothing else: no
cell is added, removed, moved or resized. The method is in *Duvetyn-KRG
specification*, Release 1.2: queue full in STATUS.

.. image:: eco_01_queue_status.png
   :alt: The fix in the north-west corner of krg_top, drawn from the final DEF by make eco-image

Sizing
------

``make eco-cone`` compares read data bit 3's fan-in cone in the base's
final netlist with the patched RTL's synthesis, and looks for the STATUS
select among the base's nets:

.. code-block:: text

   base: u_axi_slave.rdata_q[3] D cone of 581 gates and 155 leaves
   patched: u_axi_slave.rdata_q[3] D cone of 347 gates and 156 leaves
   leaves only in the patched cone: u_job_queue.space_q
   leaves only in the base cone: none
   base nets of the u_axi_slave.rdata_q cones that decode address 0x008 alone: 3
     _16156_: true at 0x008 only, driven by _30164_ (AND3x1_ASAP7_75t_R)
     net14140: true at 0x008 only, driven by load_slew14139 (BUFx3_ASAP7_75t_R)
     net5085: true at 0x008 only, driven by rebuffer5089 (BUFx3_ASAP7_75t_R)

``net14140`` has its two loads beside cluster c002, so the term needs only
an AOI22, an INV and the cluster's TIEHI (``eco/queue_status/spares.tcl``).
Before any routing, the edit stage timed the new paths on placement
estimates: hold from ``space_q`` to ``rdata_q[3]`` +16.9 ps at FF, and the
old read data path through the new gates +75.8 ps of setup at SS.

The first plan tapped ``space_q``'s QN directly, through a spare XOR2 used
as a delay. Routed, that wire put 6.6 fF on the x1 scan flop's QN (2.6 fF
before), its delay rose from 109.7 to 154.7 ps at SS, and ``job_ready``
arrived 61 ps later. Sign-off still read +6.9 ps at ``job_ready``, but flat
timing on the layout's own parasitics missed there:

.. code-block:: text

   func  SS  krg_top  core_clk  setup  -45.2  job_ready

No spare lies nearer to ``space_q`` than c002 (19 um). Three hold buffers
of the routed repair stand between that QN and ``job_ready``, so the plan
now lets the first of them (``hold17043``) drive the new wire alone and
moves the second (``hold23676``) onto the QN. The QN's load is back to
about its old value, ``job_ready``'s path keeps two of its three hold
buffers, and the XOR2 is no longer used (design review R44).

Layout
------

``make eco-final`` edited a copy of the base's final database, held the
49,534 other routed nets as special wiring in a scratch session, routed
the fix's ten nets (118 um of wire, 137 vias, M2 to M6, no violation after
three passes of the router, 6 s), spliced them into the edited DEF and ran
the stock final report and GDS. The components, pins, special nets and vias
of the final DEF equal the base's, every other net's wiring is unchanged,
and a second run gave the same DEF byte for byte.

Sign-off
--------

``signoff run signoff/krg_top_queue_status.toml -j 4 --record`` took 81
minutes beside top run 63 and gave SIGNOFF PASS:

.. code-block:: text

   PASS  design       14 of 14 items passed, 92 s
   PASS  frozen       15 of 15 items passed, 128 s
           note: layer/M1: frozen.except allows 9 changes
   PASS  slack        36 of 36 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 523 s
   PASS  power        4 of 4 items passed, 803 s
   PASS  clocks       13 of 13 items passed, 1036 s
   PASS  bench        16 of 16 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  coverage     3 of 3 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 3099 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 4558 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 282 s
   SIGNOFF PASS krg_top_queue_status: 32 passed; not applicable: antenna, record

The frozen figures are ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=10``. Its first runs failed twice before the
``except`` list matched: once on a net listed with no change, once on
``net17037``, whose V1 at ``hold17043``'s output was not yet listed (design
review R39). ``equiv`` proves the final netlist equal to the patched RTL's
synthesis, whose own equivalence with the patched RTL ``make eco-equiv``
proves. The same netlist against release 1.1's RTL fails
(``make top-equiv`` with the fixed netlist), first at ``axi_rdata[4]``, the
revision bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 63 (release 1.1's layout)
     - ECO run 1 (fixed)
   * - Setup at SS
     - +2.9 ps (``noc_data[341]``)
     - +3.0 ps (``noc_data[341]``)
   * - Hold, worst corner
     - +10.7 ps at FF
     - +10.7 ps at FF
   * - Read data bit 3, setup at SS
     - +126.1 ps
     - +28.2 ps
   * - Read data bit 3, hold at FF (func, shift)
     - +54.5 ps, +74.5 ps
     - +38.2 ps, +58.2 ps
   * - ``job_ready``, setup at SS and hold at FF (func)
     - +42.6 ps, +86.9 ps
     - +42.5 ps, +77.2 ps
   * - Port registers from the mean, ``core_clk`` at FF
     - 30.7 ps
     - 30.7 ps
   * - Static drop, VDD and VSS
     - 1.53%, 1.49%
     - 1.53%, 1.49%
   * - Power at the workload
     - 538.6 mW
     - 538.6 mW
   * - Coverage (lines, branches) and mutants (all, control)
     - 99.6%, 99.0%; 90.0%, 95.0%
     - 99.6%, 99.0%; 90.0%, 95.0%

The patched bench has twelve runs: the base's eleven with the ID and the
STATUS check of release 1.2, and ``queue_full`` (``tb/README.rst``, Release
1.2 bench). Its mutants left the same four survivors as the base's
default draw, none in the new lines, which the coverage report reaches.

The same session also gave partition run 15 (SIGNOFF PASS, 30 checks, 34
minutes) and top run 63 (SIGNOFF PASS, 31 checks, 12 faults, 58 minutes),
both with ``--record`` and no figure moved from partition run 14 and top
run 62. Top run 63 is release 1.1's layout judged with the bench of this
release, whose three new tests catch the gaps of the second mutant draw.

DRC draws
---------

The drc check samples a fifth of the die's 10 um windows. ``make
eco-drc-windows`` lists, for each of the fix's ten nets, the windows that
its wires and vias cross and the draws that checked them. This run's
default draw and a draw with ``--seed 1`` (``signoff run ... --only drc
--seed 1``, 73 minutes, PASS) each checked all thirteen windows:

.. code-block:: text

   default: 303 windows of 1512
   seed1: 303 windows of 1512
   _02366_: 2 windows: (1,56) default+seed1, (1,57) default+seed1
   _21083_: no wires
   _23790_: 1 windows: (11,58) default+seed1
   eco_read_data: 2 windows: (2,58) default+seed1, (3,58) default+seed1
   eco_read_data_n: 2 windows: (2,58) default+seed1, (3,58) default+seed1
   net14140: 5 windows: (2,58) default+seed1, (3,58) default+seed1, (4,58) default+seed1, (5,58) default+seed1, (6,58) default+seed1
   net17037: 4 windows: (1,56) default+seed1, (1,57) default+seed1, (1,58) default+seed1, (2,58) default+seed1
   net23169: 1 windows: (2,58) default+seed1
   spare_c002_hi: 1 windows: (2,58) default+seed1
   spare_c002_lo: 2 windows: (2,58) default+seed1, (3,58) default+seed1
   drc windows: PASS: 0 windows of the changed nets unchecked

``_21083_`` lost its wires and has none. A draw with ``--seed 2`` was
stopped after its windows were cut, to free cores, and gave no verdict;
its windows covered the thirteen too.

Own checks
----------

``make eco-checks FLAT_FROM=signoff`` on this run's netlists and
parasitics passed every own check (5 minutes): equivalence with the patched
RTL, scan shift through all 36 chains, flat timing, the revision field at
0x12, the spare check with the fix's plan, and the IR combination.

.. code-block:: text

   equiv krg_top: PASS
   krg_top: scan shift PASS
   flat timing: PASS
   revision check: PASS: 0x12 from 8 tie pairs, each pair within 3.0 um and each live tie within 10.0 um of its load
   spare check: PASS
   ir combine: PASS: every rail within 3.0% at 1.25 times the load

Flat timing reads the same worst ends as for release 1.1: setup +1.0 ps at
``u_distributor.data_q[341]`` (func, SS) and hold +9.5 ps at ``axi_rvalid``
(shift, FF). The combined drop is 1.908% VDD and 1.866% VSS. Each of these
checks failed on its planted fault in the run's ``faults`` check, and the
spare check also failed an unlisted NOR2 spare joined to the fix's output.

Release bars
------------

After the recorded runs, each configuration ran again on the same build
with ``--release`` and an output folder of its own, three at a time. All
three gave SIGNOFF PASS with nothing open and the record within the bar:

.. code-block:: text

   signoff run signoff/krg_top_queue_status.toml -j 5 --release --out build/signoff/krg_top_queue_status.release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS krg_top_queue_status: 33 passed; not applicable: antenna

   signoff run signoff/krg_top.toml -j 5 --release --out build/signoff/krg_top.release
   SIGNOFF PASS krg_top: 32 passed; not applicable: frozen, antenna

   signoff run signoff/krg_partition.toml -j 4 --release --out build/signoff/krg_partition.release12
   SIGNOFF PASS krg_partition: 31 passed; not applicable: frozen, antenna, levels

Not checked
-----------

* The clean-checkout release run (``make signoff SIGNOFF_FLAGS=--release``)
  was not run for this release: with the fix's configuration it takes over
  four hours.
* DRC is sampled: the fix's windows were checked twice, the rest of the die
  on two draws of 303 windows. LVS traces metal to pins and extracts no
  device.
* The floorplan check reads the partition's placed DEF, which the fix does
  not change, so it was not run on the fixed top. The spare check covers
  the top's spares.
