.. Written by make r13-leakage-report (eco/leakage_report.tcl) from the recovered
   build folder. Edit the script rather than this file.

Leakage recovery of run 027
===========================

The recovery of run 027 (commit 95c20ce) moved 32,725 standard cells of the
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
     - 32,714
   * - SLVT
     - LVT
     - 9
   * - SLVT
     - RVT
     - 2

Leakage
-------

Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell
leakage fell by 42%, from 52.891 uW to 30.876 uW. The SRAM figures come from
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
     - 44,154
     - 47.361
     - 11,449
     - 22.328
   * - RVT
     - 5,296
     - 0.941
     - 38,012
     - 4.046
   * - SLVT
     - 287
     - 4.588
     - 276
     - 4.502
   * - Standard cells
     - 49,737
     - 52.891
     - 49,737
     - 30.876
   * - SRAM (estimate)
     - 8
     - 1031.200
     - 8
     - 1031.200
   * - Total (estimate)
     - 49,745
     - 1084.090
     - 49,745
     - 1062.076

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
     - 44,154
     - 88.8%
     - 11,449
     - 23.0%
   * - RVT
     - 5,296
     - 10.6%
     - 38,012
     - 76.4%
   * - SLVT
     - 287
     - 0.6%
     - 276
     - 0.6%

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
     - 11.7
     - 11.7
     - 0.0
     - 0.0
   * - func_ss
     - hold
     - 31.4
     - 31.4
     - 0.0
     - 0.0
   * - func_ff
     - setup
     - 174.7
     - 167.7
     - 0.0
     - 0.0
   * - func_ff
     - hold
     - 9.5
     - 9.5
     - 0.0
     - 0.0
   * - shift_ss
     - setup
     - 1419.5
     - 1266.2
     - 0.0
     - 0.0
   * - shift_ss
     - hold
     - 22.3
     - 30.4
     - 0.0
     - 0.0
   * - shift_ff
     - setup
     - 1703.9
     - 1657.7
     - 0.0
     - 0.0
   * - shift_ff
     - hold
     - 9.5
     - 9.5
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
