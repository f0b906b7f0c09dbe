Release run 5: release 1.1 from a clean checkout of bd06279
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
``bd06279``, with an empty build folder, beside the project build's whole
run of the top (top run 62) and a CI run. It took 192 minutes and exited 0.
It rebuilt both levels from the committed files, wrote the hand-off views,
the strap plan and the layout flow's timing reports, ran the sign-off
command on the partition with the release bars, ran the top's ir check
alone and copied both levels' drop tables, ran the top with the release
bars, and then the own checks.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  faults       6 of 6 items passed, 145 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS krg_partition: 30 passed; not applicable: lock, frozen, antenna, levels

   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  mutants      2 of 2 items passed, 2641 s
   PASS  drc          3 of 3 items passed, 4330 s
   PASS  faults       12 of 12 items passed, 394 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS krg_top: 31 passed; not applicable: lock, frozen, antenna

   equiv krg_partition: PASS
   equiv krg_top: PASS
   krg_partition: scan shift PASS
   krg_top: scan shift PASS
   flat timing: PASS
   revision check: PASS: 0x02 from 8 tie pairs, each pair within 3.0 um and each live tie within 10.0 um of its load
   spare check: PASS
   ir combine: PASS: every rail within 3.0% at 1.25 times the load

The ``lock`` check printed N/A at both levels, because the clone has no
locked limits beside it; the project's checkout compares them, and top run
62 passed it there. ``rebuilt`` held the committed views and base digests
equal to the ones the clone built, and the clone's final DEF of the top is
the same file as the project build's (same SHA-256), so the clean rebuild
gives the released base at both levels. Every recorded figure lay within
2% of ``runs/signoff.csv``, and the top's slack came out exactly as
recorded (setup +2.938 ps, hold +10.65 ps).

Flat timing on the clone's sign-off netlists and parasitics gave the same
figures as checks run 6 in the project build: worst setup +1.0 ps at
``u_distributor.data_q[341]`` (func, SS) and the top's worst hold +9.5 ps
at ``axi_rvalid`` (shift, FF). The IR combination read 1.908% VDD and
1.866% VSS against 3%, the floorplan and SLVT checks passed at both levels.

Not covered by this run, as in every release: DRC ran on the sampled
windows (303 of the top's 1,512, 59 of the partition's 294), LVS traced
metal to pins without device extraction, and the memories' figures are
taken as given.

CI (``.ci/run``, in an environment with an empty home) passed on a clean
clone of ``1438754``, a later commit that adds only run records, in 59
minutes. Its routed check read the top's slack as recorded.
