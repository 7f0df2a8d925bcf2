Run 032: power of release 3.0
=============================

Before any change for release 3.1, sign-off's power check was run again on
release 3.0's two databases as run 031 left them (``signoff run
signoff/lahore_sce_c4.toml --only power`` and the same for
``signoff/lahore_sce_c4_vt.toml``, each with its own ``--out``). No flow
stage was run. Both gave exactly run 031's figures, and their per-instance
tables (``power/instances.tsv``) are byte for byte run 031's.

.. code-block:: text

   PASS  power        3 of 3 items passed, 163 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_256x64, fakeram7_64x256 is only what
                 Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=89.739

================================  ============  ============
Figure                            Closed        Recovered
================================  ============  ============
``power_mw``                      90.238        89.739
``macro_power_mw``                72.150        72.149
``clock_power_mw``                4.288         4.288
``sequential_power_mw``           5.768         5.750
``combinational_power_mw``        8.032         7.552
``internal_power_mw``             33.845        33.454
``switching_power_mw``            7.280         7.204
``leakage_power_mw``              1.112         1.082
``workload_ns``                   33,052.688    33,052.688
``workload_energy_nj``            2,982.595     2,966.126
standard-cell power (mW)          18.088        17.590
standard-cell energy (nJ)         597.84        581.40
================================  ============  ============

The activity is that of the bench's workload run on the final netlist, 35,255
cycles of ``clk`` at 937.5 ps, averaged over the whole run. Standard-cell
power is ``power_mw`` less ``macro_power_mw``, and ``macro_power_mw`` holds
the SRAM views' own power (24.149 mW in the per-instance table) plus the
48 mW that the limits give the eight macros for the drop analysis. The
recovered database's standard-cell energy, 581.40 nJ, is the reference of
release 3.1's target.

``make c4-power-breakdown RUN=031`` sums the per-instance tables by class,
unit, clock-gate group, free register and the registers that logic feeds
(``flow/power_breakdown.py``, written to ``runs/power_c4.rst``). The
recovered database's largest rows:

.. code-block:: text

   clock tree       1,101 cells   4.148 mW (23.6%), of which 399 dummy loads 0.166 mW
   registers        6,501         5.672 mW (32.2%)
   logic           49,130         7.544 mW (42.9%)
   hold buffers     2,209         0.033 mW
   free, clk        1,917 registers 3.275 mW, 197 tree cells 2.498 mW
   weight gate        256 registers 0.984 mW, 26 tree cells 0.321 mW
   logic feeding the products 3.850 mW, the column sums 1.111 mW, the accumulators 0.946 mW

The SRAM access counts of the workload run come from the bench
(``make c4lp-sram-count``, ``runs/sram_access_c4.rst``): 90,163 accesses in
all, every read inside the tile. The lanes read the occupancy copies 25,734
and 25,743 times, the sequencer the feature macros 4,214 times (one a
neighbour) and the weight macros 33,712 times (eight a neighbour).

The plan's power section (Lahore-SCE plan, Power recovery of the derivative)
takes its shares from these tables. The figures rest on the SRAMs'
abstract, typical-only views and are estimates.
