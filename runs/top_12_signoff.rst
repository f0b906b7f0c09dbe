Top run 55: whole sign-off over the signed-off partition
========================================================

Top run 55 is run 54's layout with the M9 straps starting at the core's
edge with whichever net fits first. It was built by ``make top-route
top-eco top-final`` over partition run 11 and judged by every check of the
sign-off command with ``--record``. The partition now counts as a hardened
block: its ``[[macro]]`` gives its GDS, ``levels`` holds it to its own whole
run on the same GDS and RTL, and power and IR take each of the four copies
at the 126.5 mW of that run.

.. code-block:: text

   signoff 1.6d: krg_top (block, asap7); logs in /var/cache/krg/build/signoff/krg_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  crossings    6 of 6 items passed, 220 s
   PASS  bench        15 of 15 items passed, 491 s
   PASS  parasitics   3 of 3 items passed, 506 s
   PASS  electrical   13 of 13 items passed, 530 s
   PASS  slack        36 of 36 items passed, 535 s
   PASS  corners      11 of 11 items passed, 544 s
   PASS  rtl          6 of 6 items passed, 577 s
   PASS  power        4 of 4 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 782 s
   PASS  macros       15 of 15 items passed, 831 s
   PASS  routing      6 of 6 items passed, 887 s
   PASS  lvs          7 of 7 items passed, 893 s
   PASS  exceptions   3 of 3 items passed, 962 s
   PASS  constrained  19 of 19 items passed, 963 s
   PASS  clocks       13 of 13 items passed, 963 s
   PASS  sdc          21 of 21 items passed, 965 s
   FAIL  ir           0 of 2 items passed, 974 s
           fail drop/VDD: 7.546 % (at most 1.8), 52.8 mV at u_partition2 (123.918, 218.64)
           fail drop/VSS: 11.929 % (at most 1.8), 83.5 mV at u_partition1 (123.918, 368.64)
   PASS  gatesim      22 of 22 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 2388 s
   PASS  drc          3 of 3 items passed, 3596 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 14 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL krg_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

What it decided
---------------

Timing, clocks, LVS, DRC, equivalence, the bench and the partitions' own run
(``levels``) pass at the top for the first time in a whole run, 29 checks in
all, and the configuration's own faults fail as planted. The LVS shorts of top run 35 are gone with the
partition's own tie cells, and DRC (303 of 1,512 windows) finds none of the
M9 width or M4 width markers of run 35. Power is now the block's: 540.0 mW at
the workload, the four partitions at 126.5 mW each.

Static IR drop fails by a wide margin once the partitions' current is drawn
at the top: VDD 7.55% and VSS 11.93% against 1.8%. The analysis draws each
partition's current at the middle of each of its supply pins (the check's
current table shows the VSS current of ``u_partition1``, 191 mA, entering
only at x = 123.918 um on its 11 VSS pins and leaving through the 22 via
stacks of the two nearest M7 straps, 4.1 and 6.7 um away along the M6
pins). The top's M7, M8 and M9 straps were sized when the top drew only its
own 34 mW. A pair of M7 straps over the partitions' middle was tried on the
floorplan and dropped: inside the partitions' macro grid it displaced the
top's own M7 straps there, and in the top's grid it met the existing straps
0.23 um apart. The grid for the measured 540 mW is open.

The own checks on run 55's final netlists: equivalence of both levels and the
scan shift through all 36 chains pass; flat timing fails at one NoC input
(-12.0 ps at SS, where the flat session takes its port budget reference from
among all levels' registers), and every path across a partition's boundary
agrees with the levels' own figures.

==================================  ==========  ==========
Figure                              Run 35      Run 55
==================================  ==========  ==========
Setup at SS                         -78.4 ps    +0.7 ps
Hold, worst corner and mode         -14.1 ps    +8.5 ps
Port skew and clock slew            fail        pass
LVS                                 4 shorts    pass
Static drop, partitions' current    not drawn   7.55% / 11.93%
Outline                             149,853     149,921 um2
Power at the workload (TT)          34.1 mW     540.0 mW
Cells after synthesis               20,210      23,439
==================================  ==========  ==========

While the run went on, a forced remake of the top's timing report rebuilt the
top's layout without its routed ECO and replaced the final DEF and GDS for
about two minutes (09:26 to 09:28 by the run's clock, 18 to 20 minutes into
it); ``make top-eco top-final`` then rebuilt them to run 55's state, with the
same figures from the layout tool. LVS had finished before that window, and
DRC's check that the GDS is the database's passed; the other checks read the
layout that the run exported at its start. Run 55's figures are therefore
taken as they stand, but this is not a clean run in the strict sense, and
the next whole run should confirm them.
