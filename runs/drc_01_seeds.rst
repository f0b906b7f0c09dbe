DRC 1: further draws of sampled windows on the signed-off layouts
=================================================================

The sign-off command's DRC runs the deck on a sample of windows on a die of
this size (a fifth of them, at least 36), and ``--seed`` draws another
sample. On the project's build, which holds the layouts of top run 58 and
partition run 11 (the same as the release run, ``runs/release_03.rst``),
the drc check was run alone with other seeds, each with its own output
folder:

.. code-block:: text

   signoff run signoff/krg_top.toml -j 4 --only drc --seed 1 --out build/signoff/krg_top.drc_seed1
   PASS  drc          3 of 3 items passed, 5133 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
           note: 291797 markers lie in 15 rules that stock blocks break too, and are not judged

   signoff run signoff/krg_top.toml -j 4 --only drc --seed 2 --out build/signoff/krg_top.drc_seed2
   PASS  drc          3 of 3 items passed, 5157 s
           note: the deck ran on 303 of the die's 1512 windows; --seed draws others
           note: 292802 markers lie in 15 rules that stock blocks break too, and are not judged

   signoff run signoff/krg_partition.toml -j 3 --only drc --seed 1 --out build/signoff/krg_partition.drc_seed1
   PASS  drc          3 of 3 items passed, 1089 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 53937 markers lie in 10 rules that stock blocks break too, and are not judged

With the default draw of the whole runs, the top has passed on three draws
of 303 windows and the partition on two draws of 59. The draws may overlap,
and how many distinct windows they cover was not counted, so this is not a
full DRC of either die. A run with seed 3 on the top was started and
stopped before it ended, to free cores for CI; it gave no verdict.
