Checks run 6: own checks on top run 62
======================================

The own checks that ``make signoff`` runs after the sign-off command were
run in the project's build on the layouts of partition run 14 and top run
62, with the netlists and parasitics of their whole sign-off runs
(``make ir-tables-krg_top IR_FROM_krg_top=build/signoff/krg_top``, then
``make equiv scan-sim flat-timing ir-combine FLAT_FROM=signoff``). The
floorplan, SLVT, revision field and spare checks (``make checks``) passed on
the same layouts before the whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence of each final netlist with the RTL
     - PASS at both levels
   * - Scan shift through every chain
     - PASS, 8 chains of 2,736 or 2,737 flops in the partition and 36
       chains of 1,446 to 3,132 flops (96,719 with the partitions') in the top
   * - Flat timing across the levels
     - PASS, worst hold +9.5 ps (shift, FF, ``axi_rvalid``), worst setup
       +1.0 ps (func, SS, ``u_distributor.data_q[341]``)
   * - Both levels' drops added at 1.25 times the workload
     - PASS, 1.908% VDD and 1.866% VSS against 3%

Flat timing (``build/krg_top/flat_timing/summary.tsv``, the top's rows and
``u_partition0``'s; the other three partitions read the same or better):

.. code-block:: text

   mode   corner  region        clock     check  flat   alone  endpoint
   func   FF      krg_top       core_clk  hold   10.6          u_seed_table.write_seed_q[100]/D
   func   SS      krg_top       core_clk  setup   1.0          u_distributor.data_q[341]/D
   func   FF      u_partition0  core_clk  hold    7.3    7.3   .../u_core.state_q[400]/SI
   func   SS      u_partition0  core_clk  setup  21.2   21.2   u_merger.beat_next[12]/D
   shift  FF      krg_top       scan_clk  hold    9.5          axi_rvalid
   shift  SS      krg_top       scan_clk  hold   33.0          u_distributor.data_q[450]/D

In checks run 5, on top run 61, the shift FF hold at the top read -4.2 ps
at ``axi_rresp[1]``. The routed ECO's shift pass of top run 62 gave that
output and ``axi_bresp[1]`` a buffer each (``runs/top_17_signoff.rst``).
The worst shift hold at the top is now another AXI output, ``axi_rvalid``,
at +9.5 ps. The layout tool's session of the top alone read it above the
15 ps margin, so the shift pass left it alone. The flat session reads these
outputs about 8 ps lower than that session did (``axi_rresp[1]`` on top run
61: -4.2 ps flat, +4.4 ps in the routed ECO), so the margin of the shift
pass is what keeps the flat reading positive.
