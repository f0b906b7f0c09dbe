Release 1.0: make signoff from a clean checkout with the release bars
====================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran on a fresh clone
of commit ``8254fd1``, outside the project's own checkout, so the locked
limits beside it were absent and ``lock`` printed N/A there (the project's
checkout compares them, and passes). It built both levels from the
committed files, wrote the hand-off views, ran the sign-off command with
the release bars on the partition and then the top, and then the own
checks. It took 141 minutes.

.. code-block:: text

   SIGNOFF PASS krg_partition: 30 passed; not applicable: lock, frozen, antenna, levels
   ERROR faults       4 of 6 items passed, 420 s
           error strap_plan_strap_missing: the command fails without the fault: make[1]: *** [flow/power.mk:49: strap-plan-check] Error 2
           error flat_timing_budget: the command fails without the fault: make[1]: *** [flow/checks.mk:153: flat-timing] Error 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL krg_top (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, antenna

The layouts came out as in the project's build: every recorded figure of
both levels is within the release bar of ``runs/signoff.csv`` (``record``
passes at both), with the top at +2.2 ps of setup and +7.7 ps of hold. The
partition passed every check. At the top, two planted faults failed before
they were planted, because ``make signoff`` never wrote two files that
their checks read and that the project's build had from earlier commands:
the strap plan table (``make strap-plan``) and the layout flow's final
timing reports, which the flat timing summary lists beside the flat figures.
Commit ``0837cb8`` makes ``make signoff`` write both before sign-off.

The own checks after sign-off all passed on the clean build: equivalence of
both final netlists, scan shift through 8 and 36 chains, flat timing on
sign-off's netlists and parasitics (worst setup +1.6 ps in
``u_partition0``, +3.6 ps in the top's own logic), the floorplan check and
the SLVT share (6.3% and 2.1%).

Top release run after the fix
-----------------------------

In the same clone, pulled to ``0837cb8`` (which changes only the
``make signoff`` recipe), the five added steps wrote the strap plan and the
final timing reports, and the top's release run was repeated on the same
build with its own output folder:

.. code-block:: text

   signoff run signoff/krg_top.toml -j 10 --release --out build/signoff/krg_top.release2
   PASS  slack        36 of 36 items passed, 131 s
   PASS  ir           2 of 2 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       6 of 6 items passed, 356 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS krg_top: 31 passed; not applicable: lock, frozen, antenna

So both levels pass the release bars on a build made from a clean checkout.
A single ``make signoff`` from scratch at ``0837cb8`` itself was not run
again (about 140 minutes).
