Bench run 1: the top's bench, coverage, mutants and the ready proof on the revision field and ready register
=============================================================================================================

The RTL of top run 59 adds the revision field to the ID register and gives
each lane's ``beat_ready`` a register of its own. The bench and the reference
model now expect ID 0x4B524702, and the bench decodes the field of every ID
read it makes. It stops with an error unless the base-layer revision is 2
and the metal revision 0. The unit bench of the AXI slave and seed table
expects the new value as well and passes (57 commits).

The bench cannot see ``beat_ready``, which runs from the output stage into
the partitions, so ``make ready-proof`` proves the new output stage equal to
release 1.0's on every output from reset on (``tb/README.rst``, Ready proof).
It passes in about 3 minutes, with a base case of 10 cycles and induction at
step 1:

.. code-block:: text

   SBY [build/formal/ready] summary: successful proof by k-induction.
   SBY [build/formal/ready] DONE (PASS, rc=0)

Figures
-------

Every check ran under ``signoff run --only``, each with its own folder under
``build/signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top run 58)
     - This RTL
   * - Bench (``--only lock,design,bench``)
     - pass
     - pass, 15 of 15 items, 70 s (lock N/A in this worktree)
   * - Candidates per 1,000 cycles, job to first beat
     - 28,000, 42 cycles
     - 28,000, 42 cycles
   * - Lines covered
     - 99.6%
     - 99.6% (756 of 759)
   * - Branches covered
     - 99.0%
     - 99.0% (305 of 308)
   * - Mutants caught, all
     - 90%
     - 90% (27 of 30, one more proved equivalent)
   * - Mutants caught, control
     - 95%
     - 95% (19 of 20)

The lines and branches left uncovered are release 1.0's three
(``krg_axi_slave.sv:237`` and ``:383``, ``krg_partition.sv:92``). The
survivors are the four listed in ``tb/README.rst``, and the draw holds no
mutant in the ready register or the revision bits. Neither check needed an
entry for ``krg_revision_bit``, and coverage judged lines and branches only,
with no toggle item for the ties.

A second draw (``--seed 2``) gave 86.7% (26 of 30) and 100% (20 of 20), both
above the bars. It drew nothing in the new code either. Its four survivors
lie in the partition (``krg_merger.sv:165``, ``krg_partition.sv:217``,
``krg_slot.sv:59``, ``krg_core.sv:47``) and were not followed up here.

Mutants of the ready register by hand
-------------------------------------

Since no draw reached the new register, we mutated its next-state expression
by hand in copies of the checkout and ran the eleven bench runs in Verilator
and the proof on each.

.. list-table::
   :header-rows: 1

   * - Change to ``ready_q``'s input
     - Bench runs failing
     - Proof
   * - ``sync_rst_n &`` removed
     - none
     - fails, cycle 1
   * - ``~rst_n |`` removed
     - none
     - fails, cycle 7
   * - ``advance |`` removed
     - 2 (workload, random_ready)
     - fails, cycle 5
   * - ``accept`` removed from ``~(skid_valid_q | accept)``
     - 7
     - fails, cycle 6

The first two survive the bench because they change ``beat_ready`` only
around a reset, while the core domain is being emptied anyway. Without the
synchronizer term the register is high in the first cycle of the east
strip's reset, and a beat offered then is lost along with the rest of the
domain. Without the east reset term the stage differs only after a reset of
a single cycle during a stall, and the synchronizer never gives one shorter
than two. The proof takes ``core_reset_n`` as a free input after the first
three cycles, so it catches both. Because a bench cannot reach inside the
design, the proof is the test for these two. The first is the planted fault
``ready_reset_dropped``. On a clean clone the proof passes, and with the
patch applied it fails on ``ready_equal`` in cycle 1.

The fault ``revision_release1`` sets the revision back to 0x01. By hand, the
latency run then stops at the bench's own check:

.. code-block:: text

   MISMATCH 1 at core cycle 23: read of 000: 4b524701, expected 4b524702 (mask ffffffff)
   %Error: krg_top_tb.sv:1599: Assertion failed in krg_top_tb.read_config: ID 4b524701: base-layer revision 1 and metal revision 0, expected 2 and 0

What was not run
----------------

Both faults were seen by hand and not through the sign-off's fault check,
which also needs the layouts of the other faults. The bench was not run
four-state, and the partition's bench, coverage and mutants were not rerun,
since its RTL is unchanged. ``make lint`` and ``make test-model`` pass
(36 tests).
