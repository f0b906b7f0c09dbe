Partition run 14: whole sign-off with the spare clusters
========================================================

The partition's RTL is unchanged since release 1.0. Its layout now carries
67 spare clusters of 13 cells (871 cells, 90.85 um2), placed and fixed just
before detailed placement by ``flow/scripts/spare_cells.tcl``
(``runs/spares_01_clusters.rst``). The layout of the project's build is the
one of partition run 13 to the instance: ``scripts/base_digest.py`` gives the
same digest for both (``views/base/krg_partition.base.txt``).

The whole run, ``signoff run signoff/krg_partition.toml -j 6 --record``,
took 55 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  slack        36 of 36 items passed, 727 s
   PASS  rtl          6 of 6 items passed, 834 s
   PASS  gatesim      14 of 14 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 1914 s
   PASS  ir           2 of 2 items passed, 1964 s
   PASS  faults       6 of 6 items passed, 187 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS krg_partition: 30 passed; not applicable: frozen, antenna, levels, record

The checks that judge the final netlist (structure, equiv, rtl, gatesim)
needed no setting for the spares. Equivalence proved 21,891 registers, the
registers of synthesis, so the 67 spare flops, which drive nothing, are no
compare point. The clock tree has 21,893 clock pins, the same count as
without spares, because every spare flop's clock pin is on its cluster's
tie net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 12 (release 1.0)
     - Partition run 14
   * - Setup at SS
     - +25.2 ps
     - +21.2 ps
   * - Hold, worst corner
     - +6.9 ps
     - +7.3 ps
   * - Static drop, VDD and VSS
     - 0.51%
     - 0.48%
   * - Power at the workload (TT)
     - 126.5 mW
     - 126.1 mW
   * - Port registers from the mean clock arrival (SS)
     - 23.0 ps
     - 22.2 ps
   * - Clock-pin slew at TT
     - 43.8 ps
     - 44.1 ps
   * - Placed utilization (``scripts/check_floorplan.py``)
     - 60.0%
     - 60.4%
   * - Cells placed (``scripts/slvt_share.py``)
     - 87,516
     - 88,387
   * - Coverage, lines and branches
     - 99.7%, 98.6%
     - 99.7%, 98.6%
   * - Mutants caught, all and control
     - 93%, 90%
     - 93%, 90%

The six planted faults were all caught, among them the two new ones: a
spare flop wired onto a scan chain net (``spare_in_chain``, caught by the
floorplan check with "FAIL  spare cells on their own cluster's tie nets
only") and one cluster removed (``spare_cluster_gone``, "spare check:
FAIL"). Setup lost 4 ps to the fixed clusters. The worst path is now the
merger's beat counter (``u_merger.beat_next[0]`` to ``beat_next[12]``,
+21.2 ps), where release 1.0's was the sampler's ``remaining_q`` counter.
Neither is the round loop.

DRC is sampled as before, and LVS traces metal to the cells' pins without
device extraction.
