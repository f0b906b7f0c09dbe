Release 1.0: one make signoff from a clean checkout, with the release bars
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once, from scratch, on a fresh
clone of commit ``c2db74e``, outside the project's own checkout, so the
locked limits beside it were absent and ``lock`` printed N/A there (the
project's checkout compares them, and passes). It built both levels from the
committed files, wrote the hand-off views, the strap plan and the layout
flow's final timing reports, ran the partition's whole sign-off run, copied
its drop tables under ``build/ir``, ran the top's ir check alone and copied
its tables, ran the top's whole sign-off run, and then the own checks. It
took 197 minutes, with a CI run on another clone beside it for the first
57 minutes. Commits ``475c74d`` and ``22128d2``, made during the run, only
give ``FLOW_HOME`` a default for a bare environment; the run had it set.

Partition (``build/signoff/krg_partition``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1608 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       4 of 4 items passed, 387 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS krg_partition: 30 passed; not applicable: lock, frozen, antenna, levels

The top's ir check alone (``build/signoff/krg_top.ir``), whose tables
``make ir-tables-krg_top`` copied:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 687 s
   Copied from build/signoff/krg_top.ir/ir by make ir-tables-krg_top: sign-off 1.6d, ir check pass
     drop/VDD: pass: 1.5259 % (at most 1.8), 10.7 mV at sram_clock6907 (70.308, 624.51)
     drop/VSS: pass: 1.4851 % (at most 1.8), 10.4 mV at u_job_queue.u_ram.u_macro (33.512, 613.632)

Top (``build/signoff/krg_top``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 234 s
   PASS  ir           2 of 2 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 3046 s
   PASS  drc          3 of 3 items passed, 4646 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 365 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS krg_top: 31 passed; not applicable: lock, frozen, antenna

The seven planted faults of the top, each failing its check in the fault
check's copy and passing without it:

.. code-block:: text

   slvt_share_over          'FAIL: SLVT share'
   strap_plan_strap_missing 'strap plan check: FAIL'
   equiv_gate_swapped       'FAIL'
   ir_combine_hot_point     'ir combine: FAIL: over 3.0%: VDD'
   flat_timing_budget       'flat timing: FAIL: func SS krg_top core_clk setup'
   handoff_sdc_input_delay  'compare_sdc: FAIL'
   scan_chain_cut           'scan shift: FAIL'

Own checks after sign-off, on the clean build: equivalence of both final
netlists (PASS), scan shift through 8 and 36 chains (PASS), flat timing on
sign-off's netlists and parasitics (PASS; worst setup +1.6 ps in
``u_partition0``, +3.6 ps in the top's own logic, worst hold +6.9 ps), the
floorplan and scan target check (PASS), the SLVT share (6.3% and 2.1%, PASS)
and the IR combination (PASS):

.. code-block:: text

   VDD worst partition instance: u_partition2, 1.334% at (217.63, 236.54), u_partition2/u_window.g_macro\[1\].u_regfile.u_macro
   VSS worst partition instance: u_partition2, 1.372% at (102.10, 157.50), u_partition2/clkbuf_leaf_28_g_slot_0__u_slot_u_core__02958_
   ir combine: PASS: every rail within 3.0% at 1.25 times the load
   944282 points, worst drop 13.35 mV (1.907%) at (70.31, 624.51), full red at 3.0%
   944282 points, worst drop 12.99 mV (1.856%) at (33.51, 613.63), full red at 3.0%

The layouts came out as in the project's build: setup +25.2 ps and hold
+6.9 ps at the partition, setup +2.2 ps and hold +7.7 ps at the top, power
126.5 mW and 540.1 mW, drop 0.51% and 1.53% VDD / 1.49% VSS. The top's
voltage tables from the ir check alone, from the whole run and from top
run 58 in the project's build are the same file to the byte, so the
combination read the same tables as the whole run judged. DRC was sampled as
the sign-off command does on a die of this size: 303 of the top's 1,512
windows.
