.. Written by make c4-leakage-report (eco/leakage_report.tcl) from the recovered
   build folder. Edit the script rather than this file.

Leakage recovery of run 030
===========================

The recovery of run 030 (commit dc09077) moved 37,109 standard cells of the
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
     - 36,966
   * - SLVT
     - LVT
     - 114
   * - SLVT
     - RVT
     - 29

Leakage
-------

Leakage is read from the Liberty views at TT, 0.70 V, 25 C. Standard-cell
leakage fell by 36%, from 73.304 uW to 46.821 uW. The SRAM figures come from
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
     - 53,229
     - 56.717
     - 16,377
     - 28.560
   * - RVT
     - 5,627
     - 1.470
     - 42,622
     - 5.140
   * - SLVT
     - 809
     - 15.116
     - 666
     - 13.121
   * - Standard cells
     - 59,665
     - 73.304
     - 59,665
     - 46.821
   * - SRAM (estimate)
     - 8
     - 1031.200
     - 8
     - 1031.200
   * - Total (estimate)
     - 59,673
     - 1104.504
     - 59,673
     - 1078.021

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
     - 53,229
     - 89.2%
     - 16,377
     - 27.4%
   * - RVT
     - 5,627
     - 9.4%
     - 42,622
     - 71.4%
   * - SLVT
     - 809
     - 1.4%
     - 666
     - 1.1%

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
     - 12.2
     - 12.2
     - 0.0
     - 0.0
   * - func_ss
     - hold
     - 25.5
     - 25.5
     - 0.0
     - 0.0
   * - func_ff
     - setup
     - 178.1
     - 177.9
     - 0.0
     - 0.0
   * - func_ff
     - hold
     - 11.0
     - 11.2
     - 0.0
     - 0.0
   * - shift_ss
     - setup
     - 1301.8
     - 1272.6
     - 0.0
     - 0.0
   * - shift_ss
     - hold
     - 28.6
     - 27.8
     - 0.0
     - 0.0
   * - shift_ff
     - setup
     - 1627.2
     - 1618.3
     - 0.0
     - 0.0
   * - shift_ff
     - hold
     - 11.2
     - 11.2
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
