Checks run 5: own checks on release 1.1's layouts (partition run 14, top run 61)
=================================================================================

The own checks that ``make signoff`` runs after the sign-off command were
run in the project's build on the layouts of partition run 14 and top run
61, with the netlists and parasitics of their whole sign-off runs
(``make equiv scan-sim flat-timing FLAT_FROM=signoff``, then
``make ir-combine`` with both levels' drop tables copied under
``build/ir``). The floorplan, SLVT, revision field and spare checks passed
in CI on the same layouts (``make checks``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of each final netlist with the RTL
     - PASS at both levels, the spare flops in the netlists
   * - Scan shift through every chain
     - PASS, 8 chains of 2,736 or 2,737 flops in the partition and 36
       chains (96,719 flops with the partitions') in the top
   * - Both levels' drops added at 1.25 times the workload
     - PASS, 1.908% VDD and 1.866% VSS against 3% (release 1.0: 1.91% and
       1.86%)
   * - Flat timing across the levels
     - **FAIL**, shift FF hold -4.2 ps at ``axi_rresp[1]``

Flat timing (``build/krg_top/flat_timing/summary.tsv``):

.. code-block:: text

   mode   corner  region        clock     check  flat   alone  own
   shift  FF      krg_top       scan_clk  hold   -4.2          -0.3   axi_rresp[1]
   func   SS      krg_top       core_clk  setup   1.0          -48.2  u_distributor.data_q[341]/D
   func   FF      krg_top       core_clk  hold   10.6          -0.3   u_seed_table.write_seed_q[100]/D
   func   SS      u_partition0  core_clk  setup  21.2   21.2   16.7
   func   FF      u_partition0  core_clk  hold    7.3    7.3    7.7

The flat sessions read the constraints written on the final netlist
(``views/sdc/krg_top_shift.sdc``), which name one reference register for
every ``scan_clk`` port budget, ``u_seed_table.data_seed_q[221]``. Its clock
arrives at 320.2 ps at FF, 25 ps after the mean arrival of 294.9 ps from
which sign-off counts its own budgets, where the same output has +41.4 ps of
hold. The output register ``u_axi_slave.rresp_error_q`` drives the port
through an inverter and the port buffer, 63.9 ps from its clock pin. So the
written constraints leave the chip 4.2 ps short at this port in shift mode
at FF, while sign-off's reading of the project's constraints passes.

The miss stands in ``signoff/pending`` under ``flat_timing``. Either the
written constraints must name a reference register near the mean at FF too,
or the output needs about 10 ps more of hold delay; both change the
committed views. Release 1.0 had the same kind of miss in shift mode at
``axi_bresp[1]`` (checks run 3), which went with top run 58.
