Top run 35: whole sign-off of the top
=====================================

The top was built by ``make layout`` from commit ``6f6f814`` (RTL as frozen at
``c84ca01``, the reset wire bound of ``constraints/krg_top_budgets.sdc``)
through detailed routing, the routed ECO and the final stage, and judged by
every check of the sign-off command with ``--record``
(``signoff run signoff/krg_top.toml -j 8 --record``, 47 minutes, most of it
DRC). The configuration's structure allows and crossing entries were those
of commit ``a314162``; the run itself was made before the pending rows were
brought up to date, so some of its slack items were stale-row failures. The
verdict is SIGNOFF FAIL.

.. code-block:: text

   PASS  lock, placement, size, structure, design, equiv, parasitics, electrical,
         corners, grid, crossings, rtl, bench, macros, coverage, power, routing,
         gatesim, exceptions, constrained, sdc, mutants, goals
   FAIL  slack        33 of 37 items passed
           fail output_setup/func/SS: -0.031466 ns, core_reset_west_q$_DFF_P_/QN to noc_ready; 2 of 1185 endpoints miss
           fail setup/func/SS: -0.078382 ns, u_partition3/core_squeezes[2] to u_sequencer.squeeze_sum_q[2]$_DFF_P_/D; 478 of 17497 endpoints miss, by 8.702 ns in all
           fail hold/shift/FF: -0.014101 ns, noc_data[74] to u_distributor.data_q[74]$_DFF_P_/D; 132 of 25357 endpoints miss
   FAIL  lvs          6 of 7 items passed
           fail shorts: 4 shorts: _07564_ to _07565_, _07859_ to _07860_, _08154_ to _08155_, _08449_ to _08450_
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.9179 % (at most 1.8), 13.4 mV at u_job_queue.u_ram.u_macro (33.512, 614.016)
           fail drop/VSS: 2.0399 % (at most 1.8), 14.3 mV at u_job_queue.u_ram.u_macro (33.512, 613.632)
   FAIL  clocks       10 of 13 items passed
           fail slew/func/TT: 64.04 ps (at most 60), u_sequencer.prime_lookup_value_q[24]$_DFF_P_/CLK; 2 of 7562 pins over
           fail slew/shift/TT: 64.04 ps (at most 60), the same pins
           fail port_skew/func/SS/core_clk: 0.039875 ns (at most 0.033334), u_output_stage.g_lane[2].out_data_q[126]$_DFFE_PP_/CLK at 0.579, mean 0.6189; 160 of 1714 port registers over
   FAIL  drc          3 of 5 items passed
           fail rule/M4.W.3: 390 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (211.64, 392.06) and 389 more
           fail rule/M9.W.5: 10 of 'Max. width of M9 : 2000nm' at (115.72, 312.93) and 9 more
           note: the deck ran on 303 of the die's 1512 windows
   N/A   rebuilt, frozen, antenna, levels (no macro is a hardened block with a GDS and no netlist), faults, record
   SIGNOFF FAIL krg_top (not signed off): 23 passed; failed: drc, lvs, slack, clocks; open: ir

Figures (``runs/signoff.csv``): 20,210 cells after synthesis, 48,264 placed,
cell area 6,061 um2, 78.4% utilization with the partitions, 34.1 mW of the
top's own at the workload (TT), lines 99.6% and branches 99.0% covered by
the design's bench, mutants 90% (control 95%), 28,000 candidates and 13,973
coefficients per 1,000 cycles, 41 cycles from job to first beat.

Findings
--------

* **DRC, M9 width.** The top's M9 straps are 6.0 um wide; the deck allows
  2.0 um. Every strap is flagged. Each must become several straps of 2 um
  or less, and the drop be judged again. Not changed in this pass.
* **DRC, M4 at the register files.** All 390 markers lie on the register
  file macros' M4 supply pins inside the partitions, where the partition's
  grid joins them to M5; those shapes are 0.096 um high, an even multiple of
  the minimum width. The partition's own whole run (partition run 8) passed
  DRC on a sample of windows that held none of these places. The fix is in
  the partition's grid and needs the partition's sign-off again; the top's
  SRAM grid makes the same connections.
* **LVS.** Each partition drives ``beat_index[1:0]``, both constant 0, from
  one tie net, while its abstract gives two pins. After the RTL stopped
  reading them (``c84ca01``) the top's nets on those pins carry no wires,
  and a trial that left the pins unconnected on the routed layout still read
  the same four shorts, now between the pins themselves. The partition needs
  a tie cell for each pin, or the pins dropped.
* **Slack, clocks, IR.** See ``runs/top_09_timing.rst`` and
  ``signoff/pending``.

The IR maps of both rails (worst drop per 2 um square, full red at 1.8%),
drawn by ``scripts/ir_map.py`` from this run's voltage tables, are
``top_10_ir_vdd.png`` and ``top_10_ir_vss.png``; the layout picture
``top_final.png`` is of this run's final DEF.
