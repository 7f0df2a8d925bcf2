.. Written by make leakage-report (eco/leakage_report.tcl) from the recovered
   build folder. Edit the script rather than this file.

Leakage recovery of run 012
===========================

The recovery of run 012 (commit 8649d1e) moved 29,733 standard cells of the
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
     - 29,708
   * - SLVT
     - LVT
     - 23
   * - SLVT
     - RVT
     - 2

Leakage
-------

Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell
leakage fell by 38%, from 54.367 uW to 33.661 uW. The SRAM figures come from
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
     - 43,552
     - 46.712
     - 13,867
     - 23.383
   * - RVT
     - 4,761
     - 0.854
     - 34,471
     - 3.713
   * - SLVT
     - 456
     - 6.800
     - 431
     - 6.565
   * - Standard cells
     - 48,769
     - 54.367
     - 48,769
     - 33.661
   * - SRAM (estimate)
     - 8
     - 1031.200
     - 8
     - 1031.200
   * - Total (estimate)
     - 48,777
     - 1085.567
     - 48,777
     - 1064.861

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
     - 43,552
     - 89.3%
     - 13,867
     - 28.4%
   * - RVT
     - 4,761
     - 9.8%
     - 34,471
     - 70.7%
   * - SLVT
     - 456
     - 0.9%
     - 431
     - 0.9%

Timing
------

Each mode was timed on extracted parasitics in a fresh session. An endpoint
may lose setup slack only while it stays at or above 20.0 ps, and hold slack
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
     - 10.9
     - 10.9
     - 0.0
     - 0.0
   * - func_ss
     - hold
     - 24.1
     - 32.0
     - 0.0
     - 0.0
   * - func_ff
     - setup
     - 219.0
     - 216.3
     - 0.0
     - 0.0
   * - func_ff
     - hold
     - 10.9
     - 10.8
     - 0.0
     - 0.0
   * - shift_ss
     - setup
     - 1438.8
     - 1379.0
     - 0.0
     - 0.0
   * - shift_ss
     - hold
     - 20.0
     - 31.6
     - 0.0
     - 0.0
   * - shift_ff
     - setup
     - 1698.3
     - 1677.0
     - 0.0
     - 0.0
   * - shift_ff
     - hold
     - 10.9
     - 10.8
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
