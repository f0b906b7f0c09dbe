Top runs 37 to 55: row stages, a west strip that routes, the clock trunk and its names
======================================================================================

Top run 35 missed setup by 78 ps at SS, and every rebuild of the clock tree
moved the misses among the same paths. These runs take in the RTL's row
stages and seed write registers (review rows R27 to R29), the grid's DRC
fixes (R30), and a ``core_clk`` trunk of our own, and end with sign-off
passing slack and clocks. Runs 37 to 55 were made in the project's own
build; the trunk was first tried in a second checkout with 6 threads, whose
trials are summarized below as T1 to T8.

Routing the west strip
----------------------

The row stages add 1,312 registers to the 20 um west strip, and with them
global routing overflowed there in every arrangement of the strip's
regions (runs 37 to 50). Two things made it worse before it got better.

* Moving the job queue SRAM down between two bump rows (run 37) split the
  north strip, and the prime table's 2,432 registers left it for the east
  strip and the channel under P0. The SRAM stays at the north edge.
* Holding each row stage in a region beside its partition (runs 38 to 45)
  doubled the strip's north-south wires, since the bus then ran to the
  regions and on to the partitions' pins. Left free, the placer puts each
  row stage at its partition's pins, and the overflow fell to 1,810 gcell
  edges (run 47).

The last of it sat at the mouth of the channel under P0, where the
sequencer's seed stage was held, and detailed routing then gave up with
7,259 violations there (run 50). With that stage beside the lower part of P0
instead, and the strip widened to 22.2 um at the cost of the east strip
(14 um), global routing overflowed on 12 edges and detailed routing finished
with no violations (run 52, same as the trial in the second checkout).

.. code-block:: text

   run 50  [WARNING DRT-9910] 7259 violations are left after 11 rounds
   run 52  [INFO DRT-0199]   Number of violations = 0.

The trunk
---------

``flow/scripts/top_clock_trunk.tcl`` builds ``core_clk`` from the west entry:
BUFx16f repeaters every 120 um up and down the west and east strips and
along the north strip, a tap per partition row in each strip, one per
channel and two in the north strip, and a spine of its own for the
partitions' clock pins. The tree builder builds only the leaves under the
taps, and ``top_clock_balance.tcl`` delays taps and pins to meet at SS,
once after the leaves and again on a first global route. In the trials,
with one buffer per branch the trunk's slews reached 130 ps (T1); repeaters
every 120 um and at each branch point, and balancing again on a global
route, took the port skew on the global route's estimate to 24 ps at SS
(T8).

On the routed layout of run 52 the layout tool read +2.6 ps of setup and
+15 ps of hold, but sign-off read -68 ps and -77 ps, and 51.6 ps of port
skew. Sign-off listed every trunk net as unannotated: the trunk script had
given each net the name of the buffer that drives it, and with that the
parasitics' reader left the nets' wires out, so sign-off timed the trunk
without them, about 25 ps a stage early. Run 53 tried shorter trunk stages
(60 um) before the cause was found. With the nets named apart (run 54),
sign-off's figures met the layout tool's.

.. code-block:: text

   run 52  sta.tsv: unannotated clktrunk_east_0 ... (71 nets)
   run 52  fail setup/func/SS: -0.068129 ns ... prime_value_q[1][31] to prime_lookup_value_q[31]
   run 52  fail port_skew/func/SS/core_clk: 0.05163 ns (at most 0.033334)
   run 54  figures: setup_slack_ns=0.001597 hold_slack_ns=0.007776; slack and clocks pass

==============================  ==========  ==========  ==========
Sign-off figure                 Run 35      Run 52      Run 54
==============================  ==========  ==========  ==========
Setup at SS                     -78.4 ps    -68.1 ps    +1.6 ps
Hold, worst corner and mode     -14.1 ps    -77.0 ps    +7.8 ps
Port skew at SS, core_clk       39.9 ps     51.6 ps     met
Clock-pin slew                  64.0 ps     met         met
Output budget (noc_ready)       -31.5 ps    met         met
==============================  ==========  ==========  ==========

Run 55 is run 54 with the M9 straps starting at the core's edge with
whichever net fits first (the strap plan's check found a VSS strap missing
at the west edge); the layout tool's figures are the same, and it is the
run judged by the whole sign-off (``runs/top_12_signoff.rst``).

The clock arrivals of run 55 at SS, each register's distance from the mean,
are drawn in ``top_13_clock_arrival.png`` by ``scripts/clock_map.py`` from
the table of ``make top-clock-report`` (the layout tool's figures, which
sign-off's agree with once every net is annotated). The farthest register is
24.0 ps from the mean; the port registers' worst is 23.1 ps at FF, within
33.3 ps at SS, TT and FF, and clock-pin slew is 56.4 ps at SS at most.
