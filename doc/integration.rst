Duvetyn-KRG integration notes
=============================

These notes are for the team that places ``krg_top`` in the chip and builds
the NoC sender and the MAC receiver around it. Ports and registers are in
*Duvetyn-KRG interface*, and budgets in *Duvetyn-KRG specification*.

Clocks
------

``axi_clk`` must be ``core_clk`` divided by two, with rising edges aligned.
The skew between the ``core_clk`` and ``axi_clk`` pins must stay within
20 ps, rising edge to rising edge, at every corner. The block has no
synchronizers between the two clocks, and its constraints assume this skew on
every path between them. In shift mode, ``scan_clk`` (10 ns) drives both
clock ports with ``scan_en`` and ``test_mode`` at 1.

The port budgets are 330 ps outside the block for the NoC and the job port,
270 ps for the MAC link and 660 ps for AXI4-Lite on ``axi_clk``, measured from
the mean clock arrival at the block's port registers. The return signal of a
handshake has the same budget.

Reset sequencing
----------------

Each reset pin must stay low for at least four cycles of its own clock. A
AXI reset acts two ``axi_clk`` cycles after its pin falls and ends two cycles
after it rises. The core reset does the same three ``core_clk`` cycles after
its pin.
Ready and valid outputs of the domain are low while it is in reset, and a
transfer can be offered in the first cycle after.

At power-up we expect both resets asserted together and released in either
order. The host then writes the primes, commits the seeds and checks
``SEED_VALID`` and ``PRIME_VALID`` before submitting jobs.

Either reset may also be used alone.

In test, the reset synchronizers are scan flops like every other register and
have no bypass: ATPG sets the synchronized resets through the chains, and the
tester drives the reset pins at ``scan_clk`` like any other input.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the surroundings must do
   * - ``core_rst_n``
     - The sender sets every region's credits back to its size and drops the
       stored beats of jobs not yet sent. The MAC receiver drops the partly
       received jobs. The host commits every seed again, because the seed
       valid bits clear, and resubmits the jobs, which are numbered from 0
       again. A seed commit pending at the reset ends in SLVERR.
   * - ``axi_rst_n``
     - The host writes the primes again before any job that names them is
       dispatched, because a job naming an unwritten prime entry is bad. Jobs
       already queued run on, and the NoC and MAC link are unaffected.

Sender credit rules
-------------------

The sender holds one credit count per partition p and slot s, starting at the
region size after ``core_rst_n`` (32 with four cores, read from ``CONFIG``).
It sends a beat on lane p for slot s only against a credit of that region and
adds one credit for each cycle in which ``noc_credit[4p+s]`` is high. Beats of
one slot go in job order and, within a job, in index order. A job of L
coefficients owes L/4 beats, bad or not, except a job with an illegal length,
which owes none. Lanes and slots are independent, so a word may carry any
subset of lanes, each for any slot.

``noc_ready`` is low only during reset and when the ingress buffer is full,
which the credits prevent. To reach the throughput limit, the sender should
serve on each lane, in each cycle, the region with the most credits among
those with a beat to send, and ties go to the lowest slot. The block is
specified and measured with this policy.

MAC receiver
------------

Beats on lane p belong to partition p. The receiver matches each beat to its
job by lane, slot (``mac_slot``), limb and index. Beats of one slot arrive in
job order and index order, and the slots of one lane interleave freely, so the
receiver keeps a separate job sequence per lane and slot. Job k's beats arrive
on lane ``k mod 4`` in slot ``(k div 4) mod CORES``.

A beat with ``mac_error`` set retires the oldest unfinished job of its lane and
slot. It is the only beat of that job, and its data and index are zero. The
receiver must treat that job as failed and move to the slot's next job, rather
than wait for beats that will not come. ``ERROR_COUNT`` and ``ERROR`` report
the same jobs to the host.

Hand-off views
--------------

``make handoff`` builds every view that chip integration takes into
``build/handoff``, after ``make layout``, and writes a ``README.txt`` there
that lists them. Each view is taken from the final database of its level, so
it shows the layout that sign-off judged. Each path is also a make target of
its own, such as ``make build/handoff/lib/krg_top_slow.lib``.

.. list-table::
   :header-rows: 1

   * - View
     - Path under ``build/handoff``
     - Make target
   * - GDS of ``krg_top``, with the partition's own layout merged in
     - ``gds/krg_top.gds``
     - ``handoff``
   * - GDS of ``krg_partition``
     - ``gds/krg_partition.gds``
     - ``handoff``
   * - Final netlists of the flow
     - ``netlist/krg_top.v``, ``netlist/krg_partition.v``
     - ``handoff``
   * - Netlists for LVS, with supply pins and the taps, decaps and fill
     - ``netlist/krg_top.pg.v``, ``netlist/krg_partition.pg.v``
     - ``handoff``
   * - Abstract of ``krg_top``, signal pins and the M9 supply straps as pins
     - ``lef/krg_top.lef``
     - ``handoff``
   * - Abstract of ``krg_partition``
     - ``lef/krg_partition.lef``
     - ``partition-abstract``, copied by ``handoff``
   * - Liberty of ``krg_top`` at SS, TT and FF
     - ``lib/krg_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``handoff``
   * - Liberty of ``krg_partition`` at SS, TT and FF
     - ``lib/krg_partition_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``partition-abstract``, copied by ``handoff``
   * - Parasitics of both levels at SS, TT and FF
     - ``spef/krg_top_SS.spef`` and so on
     - ``handoff``
   * - Constraints of both levels in the func and shift modes
     - ``sdc/krg_top_func.sdc`` and so on
     - ``handoff``, checked again by ``handoff-sdc-check``
   * - Strap and via plan of the top's M8 and M9 grid, for the package
     - ``grid_plan.csv``
     - ``handoff``

The seed table and job queue memories (``fakeram7_64x256``,
``fakeram7_128x64``) and the partitions' register files
(``fakeregfile_128x64``) have no layout, because the kit's fake macros come
with LEF, Liberty and a model only. They are empty cells in both GDS files.

In the flow's own GDS of the top, the standard cells and via cells that the
partition also uses hold their shapes twice, because the flow reads the cell
library and then the partition's GDS, which holds the same cells.
``scripts/handoff_gds.py`` empties every cell that the partition's GDS
defines and reads it again from that file alone, then checks each against
the partition's GDS.

Each timing view is written in a session of its own, one corner at a time,
from the level's final SDC without ``set_driving_cell``. A session with
several corners gives the fast view the slow clock-to-output, and the port's
driving cell would count into every arc. The kit has one set of extraction
rules, so the SS, TT and FF parasitics of a level are one extraction by
``scripts/extract_spef.tcl``. Times are in ps and capacitances in fF.

The constraints are the ones that sign-off reads
(``constraints/<level>_<mode>.sdc``), loaded on the routed layout with its
parasitics and written back by OpenSTA's ``write_sdc``, so they source nothing
and hold only numbers. A port budget counts from the clock pin of the register
nearest the mean clock arrival at all three corners (``-reference_pin``), so
the files are meant for the final netlist with its parasitics.
``scripts/compare_sdc.py`` loads each written file and the constraints that
it came from into OpenSTA on the final netlist and compares clocks, port
delays by port and clock, exceptions and case analysis. Any difference fails
``make handoff``.

Sign-off holds the abstracts, the Liberty views and the constraints of both
levels equal to the ones just built (``[[rebuilt]]``), against the copies in
``views/``. After the layout changes, run ``make handoff handoff-views`` and
commit ``views/``.
