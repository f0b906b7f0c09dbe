Top run 59: revision field and beat_ready's own register
=======================================================

Release 1.0 could take no metal-only change. Its ID register was a constant,
which synthesis folded into the read multiplexer, so no bit of it could be
moved without new base layers. The ID's low byte is now a revision field of
eight tie pairs (*Duvetyn-KRG specification*, Revision field), and this base
layer set reads 0x4B524702.

The top's worst setup path of release 1.0 (top run 58, +2.2 ps at SS in
sign-off) ran from ``core_reset_east_q`` through the gate that formed
``beat_ready`` to ``u_partition0/beat_ready``. Each lane's ``beat_ready`` is
now a register of its own, loaded from the synchronizer a cycle ahead, with
the same cycle behaviour.

Both levels were built from scratch in one build folder, the partition by
``make partition-final partition-abstract`` and the top by ``make top-route``,
``make top-eco`` and ``make top-final`` (8 threads). The partition's RTL and
layout scripts are unchanged.

Revision ties through the flow
------------------------------

Synthesis keeps all 16 ties under dont_touch. Each live tie drives one cell
of the read multiplexer, two levels or fewer before ``u_axi_slave.rdata_q``,
and the eight idle twins drive nothing. The floorplan's dead logic removal
and tie fanout repair left them alone once ``revision_ties.tcl`` had set the
ties and their nets dont_touch:

.. code-block:: text

   [INFO FLW-0976] revision field: 16 of 16 ties and 16 nets dont_touch

The flag is still set on all 16 cells and nets in ``6_final.odb``.
``revision_place.tcl`` puts each pair beside its load before detailed
placement, and ``scripts/revision_check.py`` on the final DEF gives:

.. code-block:: text

   bit 0 = 0: u_tie_low drives _34739_/B1 at 0.35 um, u_tie_high open, 1.22 um away
   bit 1 = 1: u_tie_high drives _34858_/A1 at 0.24 um, u_tie_low open, 0.70 um away
   bit 3 = 0: u_tie_low drives _35085_/A1 at 0.30 um, u_tie_high open, 1.96 um away
   revision check: PASS: 0x02 from 8 tie pairs, each pair within 3.0 um and each live tie within 10.0 um of its load

With bit 0's high tie moved 50 um east in a copy of the DEF (the planted
fault ``revision_tie_moved``, run by hand), it printed ``revision check:
FAIL: bit 0: ties 51.19 um apart, over 3.0 um`` and exited 1.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 58 (release 1.0)
     - Top run 59
   * - Setup, sign-off at SS
     - +2.2 ps at ``u_partition0/beat_ready``
     - +7.3 ps, ``noc_data[218]`` to ``u_distributor.data_q[218]``
   * - Hold, sign-off, worst corner
     - +7.7 ps
     - +6.6 ps at FF, ``noc_data[53]`` to ``u_distributor.data_q[53]``
   * - Setup and hold, layout tool on the final extraction
     - not recorded
     - +10.8 ps (SS), +15.2 ps (FF)
   * - ``u_partition0/beat_ready`` at SS, layout tool
     -
     - +92.8 ps (lanes 1 to 3: +105.2, +88.6, +78.1 ps)
   * - Cells after synthesis
     - 23,439
     - 23,486

The sign-off figures come from ``signoff run --only slack``. The worst
setup now sits on the NoC inputs, whose hold buffers the routed ECO
inserts. ``make top-timing`` on ``6_final`` reads -67.0 ps at SS, at
``u_distributor.data_q[36]``. It times the final stage with estimated wires
rather than the extraction, so it is not the routed figure.

What was run and what was not
-----------------------------

``make lint`` and the top's equivalence (``make top-equiv``, EQUIVALENT,
exit 0) pass. The bench under ``signoff run --only lock,design,bench``
builds with the tie cells' kit models, and every run fails on the ID read
alone (``read of 000: 4b524702, expected 4b524701``), since the bench and
reference model still expect release 1.0's value. The four-state latency
run fails the same way and still reads 42 cycles from job to first beat.
The unit bench ``tests/unit/krg_axi_seed_tb.sv`` also expects 0x4B524701.

Coverage (``signoff run --only coverage``) stopped at the workload's failing
ID read, so it was not judged. Note that ``krg_revision_bit`` holds no
procedure, and its only choice is set by a parameter, so coverage may hold
it to toggles, which tie nets never make.

No whole sign-off was run on this layout, and neither were mutants, the
scan shift simulation, flat timing, IR, DRC or LVS. The fault was seen by
hand and not through the sign-off's fault check.
