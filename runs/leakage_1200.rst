.. Written by make g1200-leakage-report (eco/leakage_report.tcl) from the recovered
   build folder. Edit the script rather than this file.

Leakage recovery of run 023
===========================

The recovery of run 023 (commit 5a3df93) moved 30,264 standard cells of the
closed database to a slower threshold voltage. The recovered database holds
the same routed layout, and only the masters of the swapped cells differ.
Cells of the clock network keep their flavour.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cells
   * - LVT
     - RVT
     - 30,073
   * - SLVT
     - LVT
     - 174
   * - SLVT
     - RVT
     - 17

Leakage
-------

Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell
leakage fell by 36%, from 59.302 uW to 37.861 uW. The SRAM figures come from
the macros' typical-only views, so they and the totals are estimates. Taps,
fill and decap cells have no Liberty view and are left out.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells before
     - Before (uW)
     - Cells after
     - After (uW)
   * - LVT
     - 42,893
     - 46.149
     - 12,994
     - 23.624
   * - RVT
     - 4,839
     - 0.906
     - 34,929
     - 3.689
   * - SLVT
     - 985
     - 12.246
     - 794
     - 10.548
   * - Standard cells
     - 48,717
     - 59.302
     - 48,717
     - 37.861
   * - SRAM (estimate)
     - 8
     - 1031.200
     - 8
     - 1031.200
   * - Total (estimate)
     - 48,725
     - 1090.501
     - 48,725
     - 1069.061

Threshold-voltage mix
---------------------

The shares count standard cells without taps, fill and decap cells. The
specification asks for RVT on at least 30% of them and SLVT on at most 35%.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells before
     - Share before
     - Cells after
     - Share after
   * - LVT
     - 42,893
     - 88.0%
     - 12,994
     - 26.7%
   * - RVT
     - 4,839
     - 9.9%
     - 34,929
     - 71.7%
   * - SLVT
     - 985
     - 2.0%
     - 794
     - 1.6%

Timing
------

Each mode was timed on extracted parasitics in a fresh session. An endpoint
may lose setup slack only while it stays at or above 10.0 ps, and hold slack
only while it stays at or above 5.0 ps. An endpoint that was already below
that in the closed database may lose nothing. No pin may get a new or a worse
max_transition violation.

.. list-table::
   :header-rows: 1

   * - Scene
     - Check
     - WNS before (ps)
     - WNS after (ps)
     - TNS before (ps)
     - TNS after (ps)
   * - func_ss
     - setup
     - 13.0
     - 12.9
     - 0.0
     - 0.0
   * - func_ss
     - hold
     - 30.3
     - 30.2
     - 0.0
     - 0.0
   * - func_ff
     - setup
     - 140.7
     - 139.1
     - 0.0
     - 0.0
   * - func_ff
     - hold
     - 11.1
     - 11.0
     - 0.0
     - 0.0
   * - shift_ss
     - setup
     - 1431.7
     - 1281.8
     - 0.0
     - 0.0
   * - shift_ss
     - hold
     - 30.3
     - 30.2
     - 0.0
     - 0.0
   * - shift_ff
     - setup
     - 1709.6
     - 1664.8
     - 0.0
     - 0.0
   * - shift_ff
     - hold
     - 11.1
     - 11.0
     - 0.0
     - 0.0

.. list-table::
   :header-rows: 1

   * - Scene
     - Pins over max_transition before
     - After
   * - func_ss
     - 0
     - 0
   * - func_ff
     - 0
     - 0
   * - shift_ss
     - 0
     - 0
   * - shift_ff
     - 0
     - 0
