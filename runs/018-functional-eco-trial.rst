Run 018: functional ECO, trial on run 016's closed database
==========================================================

The first run of the functional ECO (``eco/functional.mk``) at commit
39f2593, in a folder that held copies of run 016's ``final.odb``,
``scan_chains.txt`` and ``synth.v``, with ``make signoff-closed`` and ``make
signoff-vt`` and the base database taken as built (``-o``). It is a trial,
not the release run, since it starts from a copy. Run 017 showed that a
build from empty gives the same base.

Before it, the edit alone was proved against the new synthesis by
sign-off's ``equiv`` (6 of 6 items, 25 s). One fault of the repair script was
found on the way: ``remove_fillers`` stops on fill that is already
``dont_touch`` (ODB-0362), and ``insert_buffer`` fails on a net whose load is
a ``dont_touch`` base cell (RSZ-3009). The script now removes fill first and
leaves free every base cell that loads one of the ECO's nets.

.. code-block:: text

   new registers: 43
   write_fire: u_regs/_6971_ drives u_regs/_3239_
   chain 7: 6 registers after u_regs/scale\[176\]$_SDFFCE_PN1P_, 10.7 um of hops
   chain 4: 5 registers after u_array/product_bank$_DFF_P_, 108.8 um of hops
   ECO: 87 cells added, 100 pins moved, 154 nets to route
   [INFO RSZ-0046] Found 85 endpoints with hold violations.      (shift)
   [INFO RSZ-0032] Inserted 82 hold buffers.
   [INFO RSZ-0046] Found 52 endpoints with hold violations.      (func)
   [INFO RSZ-0032] Inserted 43 hold buffers.
   SIGNOFF PASS lahore_sce: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lahore_sce_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The edit added 43 SDFH registers, 43 inverters and one AND2, and moved 100
pins. The new registers took four free ``reg_clk`` leaves, 27 of them the
leaf nearest the AXI pins (``clknet_3_2__leaf_reg_clk``, now 38 sinks). The
scan groups of chains 5 to 7 lie within 21 um of their hops, and those of
chains 0 to 4, whose nearest ``clk`` stages lie in the requantizers, the
loader and the array, take 86 to 109 um. Before repair the shift mode missed
hold by 24.8 ps at SS and func by 59.6 ps at FF. The reports kept do not
break the misses down by path, but every buffer went on an ECO net. Both ECO routes finished at their first
attempt with 0 violations.

=============================================  ===================  ===================
Figure                                         Run 016              Run 018
=============================================  ===================  ===================
cells (without fill and taps)                  48,044               48,256
cell area (sign-off)                           6,478 um2            6,505.4 um2
signal wire                                    275,466.4 um         276,630.3 um
nets routed again, their wire after            \-                   279, 1,725.8 um
func SS setup WNS, closed / recovered          +17.7 / +12.1 ps     +17.7 / +12.1 ps
hold WNS at FF, closed / recovered             +10.3 / +10.2 ps     +10.3 / +10.2 ps
clock-pin transition, sign-off                 37.311 ps            47.34 ps
worst clock pin TT / SS (``clock-report``)     36.9 / 51.5 ps       45.4 / 53.9 ps
insertion ``clk`` / ``reg_clk`` at SS          337.6 / 324.5 ps     337.7 / 324.9 ps
standard-cell leakage, closed / recovered      56.1 / 33.0 uW       56.3 / 33.1 uW
RVT / SLVT share, recovered                    77.4% / 1.0%         77.3% / 1.0%
power at TT                                    84.9 mW              84.9 mW
IR drop                                        1.27%                1.27%
=============================================  ===================  ===================

The worst clock pins are now the new capture registers on the crowded leaf
(45.4 ps at TT against the tree's budget of 50 ps, and 53.9 ps at SS against
65), so the budget holds without a new leaf buffer. Stage times: patched
sources and synthesis 1.1 min, edit 0.3, first route 8.3, repair in both
modes 3.2, second route 8.5, final and GDS 0.4. No stage of the base was
run here.
