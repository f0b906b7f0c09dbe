Top run 62: shift-mode hold pass in the routed ECO, whole sign-off
==================================================================

Flat timing of top run 61 on sign-off's netlists and parasitics missed hold
by 4.2 ps at ``axi_rresp[1]`` in shift mode at FF (``runs/checks_05_release11.rst``).
The routed ECO repaired the func mode only, with ``scan_en`` and
``test_mode`` free. In shift mode ``scan_clk`` drives both clock pins and
every port budget counts from the mean arrival of all ``scan_clk``
registers, which the ``core_clk`` tree sets, while the AXI slave's output
registers sit on the ``axi_clk`` tree and launch about 35 ps earlier at FF.

The flat session and sign-off also count the reference register differently.
The written constraints name ``u_seed_table.data_seed_q[221]`` as the
reference for every ``scan_clk`` budget. In the session that wrote them,
its mid arrival lay within 0.4 ps of the mean at every corner. In the flat
session at FF its clock arrives at 278.5 ps early and 320.2 ps late. The layout tool checks an output's hold against the late
arrival, while OpenSTA, which sign-off runs, takes the early one. The same
written constraints give -4.2 ps in the layout tool's flat session and
+37.4 ps in sta on the top alone (``tools/README.rst``). The flat check
keeps the stricter reading.

The fix is a second pass of the routed ECO (``flow/scripts/top_eco_shift.tcl``,
R38 in the design review). It reads the functional pass's result, times
shift mode alone and mends only the ends that miss the routed hold margin
of 15 ps. The shared steps moved to ``flow/scripts/eco_steps.tcl``, and the
functional pass gave the same result as before (setup -17.6 ps and hold
+16.2 ps in the layout tool's own view). The shift pass found two outputs
under the margin and added one buffer to each:

.. code-block:: text

   worst slack min 4.4          (shift, before; axi_rresp[1] at FF)
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 17.8         (shift, after)

A first try without the option that limits the repair to missing ends added
1,251 buffers and resized 577 cells, chosen in a mode whose setup is 10 ns,
and was not kept.

The layout was rebuilt from the clock tree on with ``make top-eco
top-final`` and judged by ``signoff run signoff/krg_top.toml -j 6 --record``,
which took 85 minutes beside the clean-checkout release run and gave
SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 730 s
   PASS  power        4 of 4 items passed, 946 s
   PASS  clocks       13 of 13 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 2950 s
   PASS  drc          3 of 3 items passed, 4716 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       12 of 12 items passed, 390 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS krg_top: 31 passed; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 61
     - Top run 62
   * - Setup at SS
     - +2.9 ps
     - +2.9 ps (same path, ``noc_data[341]``)
   * - Hold, worst corner
     - +10.7 ps at FF (func)
     - +10.7 ps at FF (func)
   * - Hold in shift mode at FF
     - +12.4 ps
     - +12.4 ps
   * - Sign-off's output hold at ``axi_rresp[1]``, ``axi_bresp[1]`` (shift, FF)
     - +41.4 ps, +49.9 ps
     - +60.8 ps, +70.7 ps
   * - Flat timing, shift FF hold at the top
     - -4.2 ps (sign-off's parasitics)
     - +9.5 ps at ``axi_rvalid`` (sign-off's parasitics,
       ``runs/checks_06_release11.rst``)
   * - Static drop, VDD and VSS
     - 1.53%, 1.49%
     - 1.53%, 1.49%
   * - Port registers from the mean clock arrival
     - 30.7 ps (``core_clk`` at FF)
     - 30.7 ps (``core_clk`` at FF)
   * - Power at the workload, block
     - 538.6 mW
     - 538.6 mW
   * - Cell area, wire length
     - 6,498.41 um2, 602,513 um
     - 6,498.52 um2, 602,516 um

The two buffers moved no other figure. The base digest
(``views/base/krg_top.base.txt``) now has 186,353 instances, 5 more than top
run 61 (two buffers, and fill and decap cells around them), and the top's
timing views were written again. The record's cell area and wire length
were renewed by single checks with ``--record`` (size, placement, routing,
power, slack) before the whole run, which rewrote the same figures.
