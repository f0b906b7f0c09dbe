Checks run 3: flat timing after the RTL changes (top runs 30 and 35)
====================================================================

``make flat-timing`` as in checks run 2: both levels' final netlists and
parasitics in one session per mode and corner, the partition's for each of
its four instances, compared with the partition timed alone and with each
level's own final report. It still fails, on fewer and smaller misses.

On top run 30 the worst misses were the partitions' reset registers
(``u_partition3/rst_n_q`` -180.3 ps, ``u_partition0/rst_n_q`` -67.2 ps at
SS). The partition's view has no setup arc for ``core_rst_n``, because its
layout constraints leave that pin's setup to its functional mode, so the top
never timed the synchronizer's wire down the column and left it unbuffered.
``constraints/krg_top_budgets.sdc`` now bounds that wire's data path at
300 ps (top run 32), and the misses are gone.

On top run 35 (``build/krg_top/flat_timing/summary.tsv``):

.. code-block:: text

   mode   corner  region        clock     check  flat    alone  own
   func   FF      krg_top       core_clk  hold   -7.1           -2.8   u_distributor.data_q[74]/D
   func   SS      krg_top       core_clk  setup  -107.6         -151.0 noc_ready
   func   SS      u_partition0  core_clk  setup  -14.2   18.4   16.6   u_partition0/dispatch_seed_q[154]/D
   func   SS      u_partition3  core_clk  setup  -20.9   18.4   16.6   u_partition3/dispatch_seed_q[41]/D
   shift  FF      krg_top       scan_clk  hold   -7.5           -2.8   axi_bresp[1]
   (every other region, clock and check passes; the partitions alone pass)

* ``noc_ready``: in the flat session the port budgets count from the
  register nearest the mean arrival of every register, the partitions' 88,000
  included, which lie about 60 ps before the top's own; the top alone reads
  -31.5 ps there (``runs/top_10_signoff.rst``). The output comes from the
  west strip's reset register, far from the pin.
* The dispatch bus into the northern and southern partitions misses by 14 and
  21 ps flat, where the top alone meets it or misses by less: the partition's
  view puts the setup of ``dispatch_seed`` a few picoseconds early.
* The NoC input hold and a shift-mode hold at ``axi_bresp[1]`` miss by 7 ps,
  as in the top's own sign-off.

The partitions' own paths agree with the partition timed alone wherever the
path stays inside. These misses stand in ``signoff/pending`` under
``flat_timing``.
