Release run 4: release 1.1 candidate from a clean checkout of 7d951b3
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` was started on a fresh clone of
``7d951b3``, with an empty build folder, at the same time as the project
build's whole run of the top (top run 61). It rebuilt both levels from the
committed files, wrote the hand-off views and the layout flow's timing
reports, and ran the sign-off command on the partition with the release
bars:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS krg_partition: 30 passed; not applicable: lock, frozen, antenna, levels

The ``lock`` check printed N/A, because the clone has no locked limits
beside it; the project's checkout compares them. ``rebuilt`` held the
committed views and base digests equal to the ones the clone built, so the
clean rebuild gave the partition's released base to the instance, and every
recorded figure lay within 2% of ``runs/signoff.csv``. The top's ir check
alone passed and its drop tables were copied, as ``make signoff`` does.

The top's whole run with the release bars had passed the 25 checks it had
finished, none failing, and was in its DRC windows (89 of 303 done) when
this record was written, so its verdict is not part of this record. Its
``rebuilt`` check had passed, so the clean rebuild gave the top's committed
views and base digest as well. The own checks come after it, and flat timing fails on this
layout in the project's build (``runs/checks_05_release11.rst``), so the
run as a whole is expected to exit with an error.
