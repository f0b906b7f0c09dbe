Top run 61: whole sign-off of release 1.1
=========================================

Top run 61 is the first build of the top with both of release 1.1's changes:
the RTL of top run 59 (revision field, ``beat_ready`` from its own
registers, ``runs/top_15_revision.rst``) and the spare clusters of top run
60 (``runs/spares_01_clusters.rst``), over the partition of partition run 14.
It was built in the project's build with ``make layout`` (about 10 minutes
for both levels at 8 threads) and judged by
``signoff run signoff/krg_top.toml -j 4 --record``, which took 127 minutes
beside other runs and gave SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 11 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 782 s
   PASS  slack        36 of 36 items passed, 831 s
   PASS  power        4 of 4 items passed, 1737 s
           note: each krg_partition counts with the 126.1 mW of its own run
   PASS  clocks       13 of 13 items passed, 1796 s
   PASS  ir           2 of 2 items passed, 2233 s
   PASS  mutants      2 of 2 items passed, 4576 s
   PASS  drc          3 of 3 items passed, 7166 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       11 of 11 items passed, 449 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS krg_top: 31 passed; not applicable: frozen, antenna, record

The routed ECO inserted 9,056 hold buffers, ended at -17.6 ps of setup in
the layout tool's own view and left no router violation. Sign-off reads the
same layout at +2.9 ps. The worst setup path is a NoC input,
``noc_data[341]`` to ``u_distributor.data_q[341]``, where the hold buffers
that the fast corner needs cost the slow one. The path that bound release
1.0, into ``u_partition0/beat_ready``, now starts at a register of its own,
and the four ``beat_ready`` pins read +88 to +152 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 58 (release 1.0)
     - Top run 61
   * - Setup at SS
     - +2.2 ps, ``core_reset_east_q`` to ``u_partition0/beat_ready``
     - +2.9 ps, ``noc_data[341]`` to ``u_distributor.data_q[341]``
   * - Hold, worst corner
     - +7.7 ps
     - +10.7 ps at FF
   * - Static drop, VDD and VSS
     - 1.53%, 1.49%
     - 1.53%, 1.49%
   * - Port registers from the mean clock arrival
     - 23.1 ps
     - 30.7 ps (``core_clk`` at FF; limit 33.3 ps)
   * - Clock-pin slew at TT
     - 34.7 ps
     - 38.8 ps
   * - Power at the workload, block
     - 540.1 mW
     - 538.6 mW
   * - Utilization of the core
     - 78.5%
     - 78.7%
   * - Cells after synthesis (``size``)
     - 23,439
     - 23,480
   * - Spare cells
     -
     - 403 in 31 clusters, every register within 26.6 um
   * - Coverage, mutants
     - 99.6%, 99.0%; 90%, 95%
     - 99.6%, 99.0%; 90%, 95%

The clock tree has 9,161 clock pins, as many as the registers and the
macros' clock pins, since every spare flop's clock pin is on its cluster's
tie net. The eleven planted faults were all caught, among them the three
new ones of this release: a revision tie moved 50 um from its twin
(``revision_tie_moved``), one cluster removed (``spare_cluster_gone``), and
``beat_ready``'s register without its reset term (``ready_reset_dropped``,
caught by ``make ready-proof``). ``revision_release1``, which sets the field
back to release 1.0's value, stops the bench's latency run.

The record now holds this run's figures. Those of top run 61 that runs of
single checks had already written (``--only`` with ``--record``) came out
the same, and the whole run added ``timed_endpoints`` (53,364, 20 more
than release 1.0's 53,344).

The port registers' spread from the mean arrival grew from 23.1 to 30.7 ps
at FF and is the figure nearest its limit after setup. DRC ran on the same
sampled 303 windows as every whole run, and LVS extracted no device.
