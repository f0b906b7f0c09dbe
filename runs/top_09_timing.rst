Top runs 23 to 36: the RTL changes that the routed top called for, and hold
============================================================================

Top run 22 (``runs/top_08_signoff.rst``) left three setup misses with causes
in the RTL and one in the flow. Each run below is a full top build from
synthesis through the routed ECO (about three minutes), judged with
``signoff run --only slack`` (and ``clocks``, ``ir`` where given) on the
final DEF. Figures are sign-off's unless marked "flow", which are the
layout tool's own report after the ECO.

RTL changes
-----------

Each is in ``doc/specification.rst`` and committed with its reason.

* **Reset synchronizers without a test bypass** (``rtl/krg_reset_sync.sv``).
  The worst path of run 22 (-138.9 ps) ran from ``core_rst_n`` through an
  OA222 into which synthesis had merged the bypass multiplexer; its
  consensus term kept the pin timed to every strip reset register with
  ``test_mode`` at 0. Every reset is synchronous and both stages are scan
  flops, so the chains control the reset in test without a bypass.
* **Output stage loads on advance** (``rtl/krg_output_stage.sv``). The
  partitions' ``beat_valid`` reached the 283 data enables of each lane
  through the accept term (-59 ps in run 22).
* **Sequencer target register off clock gates** (flow setting, see below;
  -69 ps at a clock gate enable in run 22).
* **Issued job registers follow the head every cycle**
  (``rtl/krg_sequencer.sv``). Their value is read only in the cycle after an
  issue. Behind a clock gate, the issue decision was that gate's enable and
  missed by 67.5 ps (run 29). Leaving them off gates by a synthesis setting
  instead spread the placement (global placement's wire 480,000 to 657,000
  um) and global routing overflowed in the west strip (run 27), so the RTL
  change was made.

The top bench passes after each change with the same figures (28,000
candidates and 13,973 coefficients per 1,000 cycles, latency 41).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold
     - Endpoints
   * - 22
     - before (``runs/top_08_signoff.rst``)
     - -138.9
     - -3.7 shift
     - 586
   * - 23
     - bypass removed, output stage, target register off gates
     - -14.1
     - -12.8 shift
     - 31
   * - 24
     - + SRAM straps, reset pins' hold timed, own reset registers for the job port and NoC ingress (later taken back)
     - -50.7
     - -5.4 shift
     - 568
   * - 25
     - hold repaired only on the routed layout
     - -25 (flow)
     - -66 (flow)
     - 
   * - 26
     - + clock trunks on M6 and M7 only
     - -53.3
     - -18.8 FF
     - 414
   * - 27
     - issued job registers off gates by synthesis setting
     - overflow
     - 
     - 
   * - 28
     - + port registers' clocks delayed on the routed layout
     - -158 (flow)
     - -143 (flow)
     - 
   * - 29
     - reset registers of run 24 taken back; hold repair before routing leaves 40 ps of each miss
     - -67.5
     - -1.1 FF
     - 207
   * - 30
     - issued job registers follow the head (RTL)
     - -6.3
     - -6.9 FF
     - 9
   * - 31
     - + M6 straps of the SRAMs' own
     - -31.5
     - -4.3 FF
     - 333
   * - 32
     - bound on the synchronized reset's wire to the partitions
     - -13.2
     - -20.9 FF
     - 33
   * - 33
     - hold repaired in a session of the fast corner alone
     - -206.1
     - +15.6
     - 647
   * - 34
     - routed hold margin 25 ps instead of 15
     - -14.0
     - -20.2 FF
     - 30
   * - 35
     - partitions' constant low index bits left unconnected (RTL)
     - -78.4
     - -14.1 shift
     - 478
   * - 36
     - NoC inputs held out of hold repair before routing
     - -73.5
     - -43.2 shift
     - 554

Runs 25 to 28, 31, 33, 34 and 36 were taken back. Run 30 used a routed hold
margin of 10 ps; from run 32 on it is 15 ps. The build stands at run 35, the
first with every RTL change, and its whole sign-off run is
``runs/top_10_signoff.rst``.

Findings
--------

**Hold padding from estimates.** Before routing, the tree's estimates put
the west strip's NoC registers up to 80 ps later at FF than extraction
does, so repair padded their inputs. In run 24 one NoC input carried nine
hold buffers, 270 ps at SS, and missed setup by 50 ps:

.. code-block:: text

   0.3300    0.9214 v input external delay
   ...        (hold45700 .. hold45703, input152, hold21742 .. hold21746)
             1.2482   data arrival time
             -0.0507  slack (VIOLATED)      noc_data[141] to u_distributor.data_q[141]

Repair on the routed layout alone (run 25) could not settle it either, and
stopped with the NoC inputs and the seed table SRAM's write data 65 ps
short of hold. Since run 29 repair before routing leaves 40 ps of each hold
miss, and the routed ECO settles the rest against extracted wires.

**Port skew.** The tree builder balances by its own estimate (the core_clk
tree's skew read 8.8 ps), but once routed the west strip's registers sit on
long trunks: in run 25, the NoC registers spread from 581 to 704 ps at SS
and the MAC output registers lay at 551 to 579 ps. Trunks on M6 and M7 alone
(run 26) narrowed the spread only to 104 ps. Delaying the early port
registers on the routed layout (run 28, a chain of delay buffers ahead of
each early register, 578 buffers) brought them within 51 ps (690.6 to 741.6
ps) but put them 140 ps after the tree's mean, and the NoC inputs and the
SRAM write data then missed hold by up to 155 ps. The remaining NoC
misses of run 30 come from the same spread: the early registers keep the
padding they got before routing, the late ones need more than setup allows
on their neighbours. The fix left open is a trunk of the west strip's own.

**IR drop at the job queue SRAM.** The SRAM sits in the north-west corner,
beyond the last row of bumps (y = 612.93 um). Its own M5 straps at 1.08 um
took the drop from 2.35% to 2.06% (VSS, run 30); M6 straps of its own as
well gave 1.97% (run 31) and cost 25 ps of setup through the changed
placement, so they were taken back.

**Runs 32 to 36.** Flat timing of run 30 (``runs/checks_03_flat_timing.rst``)
found the synchronized reset's wire to the partitions untimed: their views
carry no setup arc for ``core_rst_n``. A 300 ps data-path bound on it (run
32) removed that miss. Sign-off times each corner alone and takes the port
budgets' reference register per corner, while the layout tool's session
takes one register for both corners, so the routed repair read up to 11 ps
more hold slack on the NoC inputs than sign-off did. Hold repair in a session
of the fast corner alone (run 33) met hold everywhere but, blind to SS, broke
setup by 206 ps; a larger routed margin (run 34) changed nothing, the repair
stopping at the same endpoints. Run 35 leaves the partitions' constant index
bits unconnected (the LVS shorts of the first whole run). Each of these runs
rebuilds the tree and placement, and the misses move between the NoC inputs,
the seed table SRAM's write data (whose 50 ps hold at every corner costs
about 100 ps of setup at SS once padded), the sequencer's issue path into
the job queue head, and the dispatch bus: run 35 misses on all of them. Run
36 kept the NoC inputs out of hold repair before routing, which moved the
misses to shift-mode hold, and was taken back.

Signoff excerpt, run 30
-----------------------

.. code-block:: text

   FAIL  slack        33 of 37 items passed
           fail hold/func/FF: -0.006944 ns, noc_data[302] to u_distributor.data_q[302]$_DFF_P_/D; 124 of 17559 endpoints miss
           fail setup/func/SS: -0.006253 ns, noc_data[153] to u_distributor.data_q[153]$_DFF_P_/D; 9 of 17521 endpoints miss
           fail hold/shift/FF: -0.006765 ns, noc_data[302] to u_distributor.data_q[302]$_DFF_P_/D; 119 of 25397 endpoints miss
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.9281 % (at most 1.8), 13.5 mV at u_job_queue.u_ram.u_macro
           fail drop/VSS: 2.0639 % (at most 1.8), 14.4 mV at u_job_queue.u_ram.u_macro
