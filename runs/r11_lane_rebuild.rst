=========================================
R11 dmp_lane rebuilt and signed off again
=========================================

The partition was taken from its clock tree database (RTL of commit b327c78, flow of commit
627319c, as in run R6) through global and detailed routing, fill and the final report with
``make lane-final`` (4 threads), its three timing views were written from the routed database,
each corner in a session of its own, and ``make signoff-lane`` ran the whole sign-off and the
project's own checks. Nothing in the partition's RTL, constraints or flow changed since R6.

The detailed router needed seven passes to reach no violation, 2 hours 43 minutes with 4 threads
while other runs shared the machine::

    [INFO DRT-0199]   Number of violations = 571.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off verdict is the same as in R6::

    SIGNOFF PASS dmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of R6 within the record check's 2% (the ``record`` check passes against
``runs/signoff.csv``). The main ones are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - R11
   * - Setup, SS, func and shift
     - +13.6 ps, +683.8 ps
   * - Hold, FF and SS, both modes
     - +3.7 ps, +25.4 ps
   * - IR drop
     - 0.42%
   * - Cells synthesized, placed
     - 9,093, 9,945
   * - DRC, LVS
     - 0 markers beyond the stock block's, LVS passes
   * - Mutants caught, lines and branches covered
     - 28 of 30 and 20 of 20, 99.3% and 98.9%

The top's R10 global route read these final views, while its clock tree was balanced against the
views of the clock tree database.
