Partition runs 9 to 11: DRC at the register files, LVS of the constant ports, and the whole sign-off
====================================================================================================

The top's whole run (top run 35) found two faults inside the partition that
the partition's own run 8 had not: its sampled DRC windows missed the M4
shapes that the grid draws on the register files' supply pins, and the
partition drove ``beat_index[0]`` and ``beat_index[1]`` from one tie net
while its abstract gives two pins. Both are fixed in the partition's flow,
and the partition was judged again by a whole run of the sign-off command
with ``--record``.

Causes and fixes
----------------

M4.W.3, 390 markers at the top. The register files' supply pins are M4
rails 0.096 um high, and pdngen widened the M4 shape of every grid via on
them to the pin, an even multiple of the 0.024 um width. The fakeregfile has
no layout, so the via's shape is all that is drawn there. Every such via is
now one row of cuts, and ``flow/scripts/pdn_via_widths.tcl`` narrows its M4
shape to 0.072 um, inside the pin. All the grid's connections to the pins
use this one via definition, so the fix covers every instance, not just the
sampled windows. A first try widened the shape to 0.120 um instead, which
reached past the pins at the macros' edges and met the router's M4 there in
a bend (run 9, M4.AUX.3, 4 markers).

LVS, 4 shorts at the top. Placement repair left both constant ports on the
one tie cell. ``flow/scripts/port_ties.tcl`` gives each further constant
output port a tie cell of its own before detailed placement, and the port
that shares the tie net's name keeps it, so the netlist drives each name
once.

IR drop, run 10. With the same grid, VSS read 0.642% against 0.6% at the
register files' clock buffers at x 187 um. The rows stopped 2 um short of
the macros, before the last core M5 strap at x 188.58 um, so their ends were
fed only from the strap 2.7 um further west (the check's current table shows
no current through the nearer strap beside the macros). The rows now reach
1 um from the macros, past that strap, while the macros' 2 um placement
blockage still keeps cells away.

.. code-block:: text

   run 9   FAIL  drc   fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (191.06, 65.90) in krg_partition ...
   run 10  FAIL  ir    fail drop/VSS: 0.64171 % (at most 0.6), 4.49 mV at clkbuf_macro_87952 (187.38, 64.26)
   run 11  PASS  drc   3 of 3 items passed
   run 11  PASS  ir    2 of 2 items passed
   run 11  PASS  lvs   7 of 7 items passed
   run 11  SIGNOFF PASS krg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ===========  ===========
Figure                          Run 8        Run 11
==============================  ===========  ===========
Setup, worst of all corners     +21.8 ps     +25.2 ps
Hold, worst of all corners      +8.1 ps      +6.9 ps
Power at the workload (TT)      126.6 mW     126.5 mW
Wire length                     749,799 um   748,359 um
Outline                         26,934 um2   26,934 um2
Cells after synthesis           79,197       79,195
==============================  ===========  ===========

The figures are recorded in ``runs/signoff.csv``. The faults check was N/A in
run 11, since the configuration's own fault entries were added while it ran;
they were run on their own afterwards (see the README). DRC is still judged
on sampled windows; the two rules above were checked against the scripts
that draw every instance of their cause.
