.. Written by make leakage-report (eco/leakage_report.tcl) from the recovered
   build folder. Edit the script rather than this file.

Leakage recovery of run 016
===========================

The recovery of run 016 (commit 770e781) moved 33,240 standard cells of the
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
     - 33,152
   * - SLVT
     - LVT
     - 82
   * - SLVT
     - RVT
     - 6

Leakage
-------

Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell
leakage fell by 41%, from 56.126 uW to 32.981 uW. The SRAM figures come from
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
     - 43,442
     - 46.663
     - 10,372
     - 21.181
   * - RVT
     - 4,026
     - 0.800
     - 37,184
     - 3.946
   * - SLVT
     - 568
     - 8.662
     - 480
     - 7.854
   * - Standard cells
     - 48,036
     - 56.126
     - 48,036
     - 32.981
   * - SRAM (estimate)
     - 8
     - 1031.200
     - 8
     - 1031.200
   * - Total (estimate)
     - 48,044
     - 1087.326
     - 48,044
     - 1064.181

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
     - 43,442
     - 90.4%
     - 10,372
     - 21.6%
   * - RVT
     - 4,026
     - 8.4%
     - 37,184
     - 77.4%
   * - SLVT
     - 568
     - 1.2%
     - 480
     - 1.0%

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
     - 17.7
     - 12.1
     - 0.0
     - 0.0
   * - func_ss
     - hold
     - 12.0
     - 11.5
     - 0.0
     - 0.0
   * - func_ff
     - setup
     - 222.3
     - 214.9
     - 0.0
     - 0.0
   * - func_ff
     - hold
     - 10.8
     - 10.6
     - 0.0
     - 0.0
   * - shift_ss
     - setup
     - 1434.5
     - 1375.2
     - 0.0
     - 0.0
   * - shift_ss
     - hold
     - 17.9
     - 17.9
     - 0.0
     - 0.0
   * - shift_ff
     - setup
     - 1696.0
     - 1674.8
     - 0.0
     - 0.0
   * - shift_ff
     - hold
     - 10.8
     - 10.6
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
