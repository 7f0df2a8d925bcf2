Run 011: designed scan enable, chains by clock group, listed ECO route
=====================================================================

The first full run at COLUMNS = 2 (commit ccb334b). It takes the fixes of run
010 into a whole flow: the scan enable as a designed buffer tree, chains built
per clock group with lockup latches between the branches, the shift hold
repair kept off func-critical nets, and an ECO that routes again only the nets
whose pins changed or moved, with their neighbours. ``make signoff-closed
SIGNOFF_FLAGS=--record`` judged the closed database.

Flow
----

.. code-block:: text

   clock tree        1,295 hold buffers (run 008: 4,138 on the same census)
                     SE transition worst 103.2 ps at SS, 80.4 ps at FF, 0 pins over 320 ps
   global route      0 overflow, 452,898 um; func SS setup -46.6 ps before repair, 0.0 ps after
   detailed route    0 violations
   ECO, shift        66 slew buffers, 942 hold buffers (hold margin 12 ps)
   ECO, func         54 cells resized (37 by Vt), 255 hold buffers
   ECO route         listed nets only, 0 violations at the first attempt

Sign-off
--------

Every check passes except ``clocks``. The four rows of run 008 are cleared:
setup (the registered load port), the scan enable transition, the rtl check
(packed arrays) and equivalence.

==========================  ==================  ==================
Figure                      Run 008             Run 011
==========================  ==================  ==================
func SS setup WNS           -33.4 ps            +11.6 ps
hold WNS (worst scene)      met                 +8.4 ps (shift FF)
SE pins over 320 ps         586                 0
rtl register pairing        167 wrong, 102 none pass
insertion clk / reg_clk     313.2 / 362.4 ps    346.9 / 333.6 ps
clock-pin transition TT     61.7 ps             76.9 ps (one pin)
port registers off the mean within limit        265 of 551 at SS
die area                    33,882 um2          30,712 um2
standard-cell area          8,292 um2           6,515 um2
power at TT (estimate)      89.3 mW             84.7 mW
==========================  ==================  ==================

The ``clocks`` failures, from ``build/signoff/lahore_sce/report.json``:

.. code-block:: text

   port_skew/func/SS/clk  0.18805 ns (at most 0.046875), u_clkgen/divider_q$_DFF_P_/CLK at 0.06405,
                          mean 0.2521; 265 of 551 port registers over
   port_skew/func/TT/clk  0.14724 ns, divider_q at 0.0416, mean 0.1888; 1 of 551 over
   slew/func/TT           76.945 ps (at most 60), u_loader/weight_low_load_q$_SDFF_PP0_/CLK

Causes
------

1. Port budgets count from the mean arrival of ``clk``, and sign-off holds
   each port register within 5% of the period of it. The free registers'
   tree is a stage shorter than the gated trees, which hold most of the
   registers, so the output port's registers arrived 49 to 59 ps early at SS
   (a 0.98 correlation with the placement estimate, which reads 1.2 times the
   spread).
2. The divider ended a scan chain, so it became the port register of
   ``scan_out``. It is clocked at the root by design, 190 ps early.
3. The tree builder left one loader register on an inner net of its gated
   tree, beside five BUFx12 and a dummy load.

Fixes, in the next run (commit 7eb9f9a)
---------------------------------------

- ``flow/port_clock.tcl``: port registers more than 30 ps early on the
  placement estimate get one or two BUFx4 on their clock pins. On this run's
  tree the spread went from -66 to +39 ps to -26 to +36 ps (estimate).
- ``flow/cts.tcl``: registers on a net that drives clock buffers move to the
  nearest of those buffers.
- ``flow/scan.tcl``: the divider sits one stage from the end of its chain,
  behind a lockup latch that stays on the clock port net next to it.

Not judged here: the leakage recovery, which now runs as an ECO on the closed
database. The closed database holds RVT 9.7%, LVT 89.4% and SLVT 0.9% of the
standard cells. Insertion at SS on ``clk`` is 3.1 ps under its limit, on the
loader's gated tree.
