Runs
====

One row per run of the flow. Timing is ``func`` at SS, after placement
repair with ideal clocks, 5% derates and 28 ps setup uncertainty. Figures
rest on the SRAMs' abstract, typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 3ee6b5f
     - placement
     - -91.5
     - -220,374
     - 27.1 / 4.8
     - not routed
     - not routed
     - 7,998
     - 001-first-placement.rst
   * - 002
     - db524a1
     - placement
     - +0.7
     - 0
     - 29.4 / 4.9
     - not routed
     - not routed
     - 7,896
     - 002-lvt-synthesis.rst
   * - 003
     - 88d5354
     - clock tree, unrepaired
     - -622.8
     - -82,800
     - -613 / -381
     - not routed
     - not routed
     - not measured
     - 003-first-clock-tree.rst
   * - 004
     - f242dd5
     - clock tree, repaired
     - -12.7
     - -14.7
     - +6.5 / -36.1
     - not routed
     - not routed
     - not measured
     - 004-clock-tree-without-matching-delay.rst
