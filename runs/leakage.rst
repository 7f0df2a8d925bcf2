.. Written by make leakage-report (eco/leakage_report.tcl) from the recovered
   build folder. Edit the script rather than this file.

Leakage recovery of run 019
===========================

The recovery of run 019 (commit 39f2593) moved 33,225 standard cells of the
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
     - 33,137
   * - SLVT
     - LVT
     - 82
   * - SLVT
     - RVT
     - 6

Leakage
-------

Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell
leakage fell by 41%, from 56.260 uW to 33.136 uW. The SRAM figures come from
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
     - 43,529
     - 46.790
     - 10,474
     - 21.330
   * - RVT
     - 4,151
     - 0.809
     - 37,294
     - 3.952
   * - SLVT
     - 568
     - 8.662
     - 480
     - 7.854
   * - Standard cells
     - 48,248
     - 56.260
     - 48,248
     - 33.136
   * - SRAM (estimate)
     - 8
     - 1031.200
     - 8
     - 1031.200
   * - Total (estimate)
     - 48,256
     - 1087.460
     - 48,256
     - 1064.336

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
     - 43,529
     - 90.2%
     - 10,474
     - 21.7%
   * - RVT
     - 4,151
     - 8.6%
     - 37,294
     - 77.3%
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
     - 20.3
     - 20.3
     - 0.0
     - 0.0
   * - func_ff
     - setup
     - 219.8
     - 212.3
     - 0.0
     - 0.0
   * - func_ff
     - hold
     - 9.2
     - 9.2
     - 0.0
     - 0.0
   * - shift_ss
     - setup
     - 1430.0
     - 1370.7
     - 0.0
     - 0.0
   * - shift_ss
     - hold
     - 10.2
     - 17.9
     - 0.0
     - 0.0
   * - shift_ff
     - setup
     - 1694.4
     - 1673.2
     - 0.0
     - 0.0
   * - shift_ff
     - hold
     - 10.1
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
