Duvetyn-KRG release 1.0
========================

Release 1.0 is the state of the repository at the commit that carries these
notes. It holds the RTL, constraints, layout scripts and sign-off
configuration of both levels, from which ``make layout`` rebuilds the routed
databases and ``make handoff`` the views that chip integration takes.

Release 1.0 is **not signed off** at the top. The partition is.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run of the sign-off command
     - Release bars (``signoff run --release``)
   * - ``krg_partition``
     - SIGNOFF PASS, partition run 11 (``runs/partition_10_signoff.rst``)
     - SIGNOFF PASS, 30 checks, its four planted faults caught
       (``runs/release_01.rst``)
   * - ``krg_top``
     - SIGNOFF FAIL, top run 55 (``runs/top_12_signoff.rst``): 29 checks
       pass, static IR drop fails
     - not run: the top's open IR item fails the release bars by definition

What is signed off
------------------

The partition: function (bench, coverage 99.7% of lines and 98.6% of
branches, mutants 93%), equivalence, crossings, timing at SS, TT and FF in
the functional and shift modes (setup +25.2 ps, hold +6.9 ps), clocks,
electrical rules, placement, routing, the power grid and its static drop
(0.51%), DRC on the sampled windows, LVS, and its outline (26,934 um2).

At the top, every check of the whole run passed except static IR drop:
timing (setup +0.7 ps, hold +8.5 ps), clocks, DRC on the sampled windows,
LVS, equivalence, the bench, the outline (149,921 um2) and the partitions
judged as hardened blocks by their own run.

What is open, and why
---------------------

* Static IR drop at the top, 7.55% (VDD) and 11.93% (VSS) against 1.8%,
  with each partition counted at the 126.5 mW of its own run. The top's
  M7, M8 and M9 straps were sized when the analysis drew only the top's own
  34 mW, and the analysis draws a partition's current at the middle of each
  of its supply pins. A grid for the measured 540 mW was not reached.
* Flat timing, the project's own check across both levels: -12.0 ps at one
  NoC input at SS, where the flat session counts the port budget from a
  reference register among all levels' registers. Every path across a
  partition's boundary agrees with the levels' own figures.

``signoff/pending`` lists each with its figure.

Hand-off views
--------------

``make handoff`` writes them to ``build/handoff`` (the table in the
*Duvetyn-KRG integration notes*, Hand-off views): GDS of both levels with
the partition merged into the top, final and physical netlists, abstracts
and Liberty at SS, TT and FF, parasitics per corner, constraints by mode
checked against the sign-off constraints, and the strap and via plan. The
SRAMs and register files have no layout in this kit. The constraints are
written by OpenSTA on the final netlist and parasitics and compared with the
constraints that sign-off reads, and all four modes agree. The abstracts,
timing views and constraints are committed under ``views/``, where
sign-off's ``[[rebuilt]]`` check holds them equal to the views just built
(both levels pass, ``--only rebuilt``).
