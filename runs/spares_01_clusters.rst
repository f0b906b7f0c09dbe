Spares run 1: spare clusters at both levels (partition run 13, top run 60)
=========================================================================

Both levels were built from scratch with the spare clusters that
``flow/scripts/spare_cells.tcl`` places before detailed placement. The cover
came out as follows (from the detailed placement logs):

.. code-block:: text

   krg_partition
   [INFO FLW-0803] registers for the spare cover: 21891 in 1497 bins, 0 taken from over a macro to its edge
   [INFO FLW-0806] spare cover: 59 clusters at a radius of 17.5 um (limit 25.0), 8 more at the farthest registers
   [INFO FLW-0808] spare cells: 67 clusters, 871 cells, 90.85 um2, 533 of them in regions
   krg_top
   [INFO FLW-0802] spare keep-outs at channel mouths: 6
   [INFO FLW-0803] registers for the spare cover: 9151 in 914 bins, 22 taken from over a macro to its edge
   [INFO FLW-0806] spare cover: 29 clusters at a radius of 31.2 um (limit 40.0), 2 more at the farthest registers
   [INFO FLW-0808] spare cells: 31 clusters, 403 cells, 50.62 um2, 65 of them in regions

The first top build stopped there, because the cover found registers out of
reach at 36 um. Some top registers stand in the channels between the
partitions, which the first keep-out covered whole, and global placement had
left 22 over the partitions. Only the channel mouths are kept out now, and a
register over a macro counts from the macro's nearest edge, where detailed
placement puts it.

On the final layouts ``make spare-check`` finds every register within
18.0 um of a cluster in the partition and 30.5 um in the top
(``runs/spares_krg_partition.txt``, ``runs/spares_krg_top.txt``), every spare
FIXED, every input on its cluster's tie nets and every output open. The
pictures are ``runs/spares_krg_partition.png`` and ``runs/spares_krg_top.png``.
The clock tree gained no sink: the partition's log still reads
``Clock net "core_clk" has 21891 sinks``, the register count of synthesis,
and neither level's tree step names a spare flop or stops with ODB-0370. The
tree step warns that each TIELO holds 24 pins, which dont_touch keeps.

To tell what the spares cost, each level was also built once without them
(the same flow with the spare script left out of the detailed placement
hook, outside the project's targets). The partition loses 2 ps of setup in
the flow's final report and 4 ps at sign-off against release 1.0, and still
passes. Global routing of the partition ends with 5 gcell edges over the
adjusted capacity by one track each, all with free tracks, against one
without spares.

==============================================  ==============  ==============  ==============
Partition                                       Release 1.0     No spares       Spares
==============================================  ==============  ==============  ==============
Spare clusters, cells, area                                                     67, 871, 90.9 um2
Utilization at detailed placement                               60.0%           60.4%
Design area, the flow's final report (um2)                      16,423          16,493
Gcell edges over capacity after repair                          1               5
Tightest gcell                                                  93%             96%
Router violations                               0               0               0
Setup at SS, the flow's final report (ps)                       +18.8           +16.7
Setup at SS, sign-off (ps)                      +25.2                           +21.2
Hold, sign-off (ps)                             +6.9                            +7.3
==============================================  ==============  ==============  ==============

The top misses setup at sign-off by 3.4 ps, on the seed table's write data:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 303 s
           fail setup/func/SS: -0.003355 ns (at least 0), u_seed_table.write_seed_q[198]$_DFFE_PP_/QN to u_seed_table.u_ram.u_macro/wd_in[198]; 3 of 20724 endpoints miss, by 0.006253 ns in all

The path carries eight hold buffers (about 440 ps), because the seed table's
clock arrives 650 ps after the launching register's. The routed ECO ended at
-6.8 ps on its own extraction, where the top without spares ended at +1.1 ps.
The nearest cluster stands 20 um from those buffers. A trial that kept the
spares 20 um clear of the SRAMs' pins ended the ECO at -21.7 ps and sign-off
at -15.3 ps on the same path, so it was taken back. The miss follows the hold
repair at the SRAM rather than a cluster in its way, and it moves with any
change of the placement.

==============================================  ==============  ==============  ==============
Top                                             Release 1.0     No spares       Spares
==============================================  ==============  ==============  ==============
Spare clusters, cells, area                                                     31, 403, 50.6 um2
Utilization at detailed placement                               77.7%           77.8%
Gcell edges over capacity after repair                          24              23
Tightest gcell                                                  104%            106%
Router violations after the ECO                 0               0               0
Setup, the ECO's final report (ps)                              +1.1            -6.8
Hold, the ECO's final report (ps)                               +15.0           +14.8
Setup at SS, sign-off (ps)                      +2.2                            -3.4
Hold, sign-off (ps)                             +7.7                            +9.5
==============================================  ==============  ==============  ==============

The top's tightest gcell lies in the west strip beside P1, halfway up the
partition, both with and without spares, and not at a channel mouth.
``make top-timing TOP_STAGE=6_final`` reads -91.1 ps of setup and +32.6 ps of
hold at SS, and +83.2 and +14.1 ps at FF. That report estimates wires from
the placement, so it does not compare with sign-off's figures.

Both equivalence checks pass with the spares in the final netlists
(``make partition-equiv``, ``make top-equiv``), so ``tools/equiv.sh`` keeps
them. The spare flops are free registers that drive nothing, so they are no
compare point. ``signoff run signoff/krg_partition.toml --only
structure,equiv`` passes both checks and names no spare. Its register count
(21891 of 21891 proved) leaves the 67 spare flops out, and structure reports
no unlisted undriven net or constant output.

The planted faults were each seen failing by hand on copies: a spare flop's
D on a chain net (floorplan check, ``FAIL  spare cells on their own cluster's
tie nets only``), and holes of 30 and 45 um of clusters (``spare check: FAIL``,
504 and 2948 registers out of reach). The partition's fault check passes with
both (``PASS  faults  6 of 6 items passed``). The top's fault check was not
run, since its other faults need hand-off views and drop tables that this
build did not make. The top's setup miss is open. Sign-off was not run
beyond the checks named here.
