Release 1.0: the release bars
=============================

``signoff run signoff/krg_partition.toml --release`` on partition run 11's
layout (commit ``ee1bdb0``, whose partition flow is that of run 11, with the
configuration's own faults), in the project's own checkout:

.. code-block:: text

   signoff 1.6d: krg_partition (block, asap7); logs in /var/cache/krg/build/signoff/krg_partition.release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  lvs          7 of 7 items passed, 336 s
   PASS  crossings    4 of 4 items passed, 382 s
   PASS  macros       7 of 7 items passed, 503 s
   PASS  coverage     3 of 3 items passed, 746 s
   PASS  rtl          6 of 6 items passed, 789 s
   PASS  power        3 of 3 items passed, 1124 s
   PASS  electrical   13 of 13 items passed, 1184 s
   PASS  parasitics   3 of 3 items passed, 1189 s
   PASS  corners      11 of 11 items passed, 1194 s
   PASS  slack        36 of 36 items passed, 1195 s
   PASS  routing      6 of 6 items passed, 1370 s
   PASS  bench        10 of 10 items passed, 1406 s
   PASS  ir           2 of 2 items passed, 1526 s
   PASS  gatesim      14 of 14 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  mutants      2 of 2 items passed, 2380 s
   PASS  exceptions   3 of 3 items passed, 2908 s
   PASS  constrained  19 of 19 items passed, 2909 s
   PASS  clocks       10 of 10 items passed, 2909 s
   PASS  sdc          20 of 20 items passed, 2910 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 329 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS krg_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The partition meets the release bars: SIGNOFF PASS with 30 checks, the
configuration's four planted faults (floorplan, SLVT share, scan shift,
equivalence) each caught, and every main figure within 2% of the recorded
ones.

The top was not run with ``--release``: its whole run (top run 55) fails
static IR drop, an open item, which fails the release bars by definition.
Release 1.0 is therefore not signed off at the top.
