Run 013: SRAM clock pins on buffers of their own (reverted)
==========================================================

Run 012's flow with the two tree fixes of commit 88438c5: every SRAM clock
pin on a BUFx12 of its own beside its former leaf buffer, and the divider's
lockup latch on the divider's root-side buffer. The run started from run
012's placed database, since nothing before the tree changed. ``make signoff
SIGNOFF_FLAGS=--record`` was stopped during sign-off of the closed database,
once the clocks check had failed, so this run has no report.json and no row
in ``runs/signoff.csv``. The figures below are the lines that it printed.

.. code-block:: text

   clock tree      1,307 hold buffers; 1 register moved off an inner tree net
   global route    0 overflow; func SS setup -43.0 ps before repair, -4.7 ps after
   ECO             shift 918 hold buffers and 71 slew buffers, func 264 hold buffers;
                   listed route stopped on [ERROR DRT-1231] Pin g_requant\[0\].u_requant/scaled\[41\]$_DFF_P_/D,
                   the attempt with those pins' nets routed again ended with 0 violations
   own checks      insertion clk 344.5 ps, reg_clk 334.4 ps at SS; scan-sim, reset-sim,
                   vt-mix and utilization pass

==============================  ====================  ====================
Figure                          Run 012               Run 013
==============================  ====================  ====================
sign-off slack, electrical      pass                  pass
clock-pin transition at TT      60.683 ps on 1 pin    63.363 ps on 11 pins
slowest clock pin at SS         75.0 ps (lockup)      67.1 ps
insertion clk at SS             347.5 ps              344.5 ps
==============================  ====================  ====================

.. code-block:: text

   fail slew/func/TT: 63.363 ps (at most 60), u_array/feature_stash[3]$_DFF_P_/CLK; 11 of 5548 pins over

Cause
-----

The SRAM leaf and the lockup latch were fixed, but a leaf of the
``u_array/feature_clock`` gated tree (a BUFx12 and 11 registers) moved over
the limit. Its transition is set by its wire, not by its driver: on run 013's
extracted parasitics at SS the slowest pin of that leaf read 67.1 ps with the
BUFx12 as built, 65.2 ps as SLVT, 63.7 ps as BUFx16f and 61.9 ps as BUFx24
(swapped in one session, no rerouting). Many leaves lie within a few ps of
60 ps at TT, so each fix of one pin has left another over.

Decision
--------

This is the third fix of the clock-pin transition that left a pin over the
limit (runs 011, 012 and 013). The flow returns to run 012's tree (the
change of commit 88438c5 in ``flow/cts.tcl`` is reverted), whose miss is the
smallest, 0.683 ps on one pin, and the item stays in ``signoff/pending``.
The leaves need a margin of their own, by splitting a leaf whose estimated
transition after the tree exceeds a bound well under 60 ps, or by a smaller
cluster diameter in the gated trees. Neither was tried.
