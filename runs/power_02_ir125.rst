Power 2: static drop at 1.25 times the workload on top run 55
=============================================================

The same scaling and addition as power record 1, on the tables of the top's
whole run 55 (each partition counted at the 126.5 mW of its own run) and of
partition run 11:

.. code-block:: text

   make ir-maps ir-combine IR_TOP_RUN="top run 55" IR_PARTITION_RUN="partition run 11"

.. code-block:: text

   VSS  u_partition1         104.38 mV    4.46 mV 108.84 mV 15.548  (102.10, 301.50)
   VSS  krg_top own cells     30.59 mV    0.00 mV  30.59 mV  4.369  (125.50, 433.62)
   VDD worst partition instance 10.038%, VSS 15.548%
   ir combine: FAIL: over 3.0%

The combined drop is 10.0% (VDD) and 15.5% (VSS) at 1.25 times the
workload, against 3%. Almost all of it is the top's: the analysis draws each
partition's current at the middle of each of its supply pins, so each rail's
181 mA a partition enters the top's grid on the column's centre line, and
the channels' cells beside those points read the highest drop of the top's
own cells (``ir125_top_vss.png``). The partition's own share is 4.46 mV
(0.64% at 1.25 times). The maps are ``ir125_*.png`` (drawn from the voltage
tables scaled by 1.25, as their titles say). Power record 1's figures, from
top run 35, came before the top drew the partitions' current and no longer
apply.
