Timing repair after the clock tree
==================================

After the tree (run h of 'Clock trunks, leaf trees and balancing'), ``flow/clock.tcl`` sets ``::clock_tree_built``, reads the ``func`` constraints again so that port budgets count from the mean clock arrival, and repairs setup at the slow corner and hold at both corners. Figures are placement estimates, setup at slow and hold at fast, from ``reports/stages.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair sequence
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
     - Cells
   * - before repair
     -
     - -0.281 / -54.4 (460 endpoints)
     - -0.280 / -31.0 (370 endpoints)
     - 46,898
   * - 1
     - setup with buffering, hold, one legalization
     - -0.575 / -2.20 (6)
     - +0.051 / 0
     - 47,144
   * - 2
     - sizing first, buffering, rebuffer chains removed, sizing, legalization, hold, legalization, sizing
     - 0.000 / 0 (0)
     - +0.051 / 0
     - 47,075

Run 1 reached +0.002 ns in its own setup log, but the saved database read -0.575 ns. The worst path ran into the scan input of a drop counter through 45 ``rebuffer`` cells in a row, 4.3 ns of the 7.14 ns period:

.. code-block:: text

     1    0.004    0.041    0.176    5.228 v rebuffer29198/X (sg13g2_buf_1)
     1    0.004    0.037    0.107    5.336 v rebuffer29197/X (sg13g2_buf_1)
     ...
     1    0.009    0.061    0.137    9.343 v rebuffer29160/X (sg13g2_buf_1)
     2    0.007    0.127    0.145    9.831 ^ u_core.u_registers.drop_count[133]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                     -0.575   slack (VIOLATED)

This is the placement stage's fault again ('First placements of the full RTL', run 3). Run 2 sizes first, buffers only what sizing leaves, takes out every ``rebuffer`` cell that drives or follows another, sizes again and legalizes before hold repair. Hold repair added 176 buffers, and a last sizing pass recovered what legalization cost. Sizing alone closed the tree's -0.281 ns, so buffering found nothing left to do in run 2.
