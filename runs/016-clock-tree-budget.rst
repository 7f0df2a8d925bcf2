Run 016: clock tree to a budget (release 1.1)
=============================================

Run 015's tree, built by ``make signoff SIGNOFF_FLAGS=--record`` in an empty
folder of a clean clone of commit a188f09. Synthesis through placement were
built there once. Detailed routing was stopped (see below), the checkout was
moved to commit 2ae167e, which takes the double-width rule out of the global
route and changes one comment of ``flow/clock_split.tcl``, and the same
folder went on from the clock tree, whose key had changed. The stages before
it kept their databases, since their inputs' content had not changed. The
recovered database missed the leakage goal at the recovery's 20 ps setup
margin, so the checkout was moved to commit 770e781 (10 ps) and the
recovery and its sign-off ran again.

.. code-block:: text

   clock tree      24 leaf buffers moved to their sinks; u_loader/u_gate/u_icg at 387.8 ps,
                   moved onto clknet_2_1_0_clock_trunk_net (8.9 um); 16 nets split;
                   test-mode leg 4 BUFx2, reg_clk 2.5 ps late in test mode (placement estimate)
   port_clock      550 port registers from -65.3 to +40.8 ps around the mean,
                   -29.9 to +38.9 ps after 27 leaf groups were buffered
   repair          func 774 hold buffers, shift 38; census: 889 hold buffers, none on a
                   func path under 50 ps
   global route    0 overflow; func SS setup -0.0 ps after repair, hold +5.0 ps at FF;
                   no net over 49 ps at TT, so none split again
   detailed route  0 violations
   ECO             shift 947 hold buffers and 65 slew buffers, func 92 hold buffers;
                   listed route stopped on DRT-1231 (u_outbuf/entry_data[0][112] SI), the
                   second attempt on another pin of the same kind, the third routed every
                   signal net on the kept guides with 0 violations

Detailed routing with the double-width rule
-------------------------------------------

The first attempt routed the 122 nets above the leaves at double width and
spacing on M4 to M7. The router could not clear the faults that the wide
wires made and was stopped after 18 iterations (run 012 reached 0 after 4):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 277.    (15th iteration)
   Viol/Layer          M2     M3     M4     M5
   Metal Spacing        0      0      5      0
   Rect Only            0      0     93    177
   [INFO DRT-0199]   Number of violations = 399.    (18th iteration)

The rule was taken out. Without it the global-route estimate gave 369.3 ps
of ``clk`` insertion at SS against 343.3 ps with it, and the same 44.1 ps
worst clock pin at TT.

Results
-------

Transition and insertion are on the extracted layout (``make clock-report``
and ``make insertion INSERTION_STAGE=final``), hold buffers from ``make
hold-report``, slack from sign-off. Run 012's figures were taken the same way
from its folder.

=============================================  ===================  ===================
Figure                                         Run 012              Run 016
=============================================  ===================  ===================
clock-pin transition at TT, sign-off's pins    60.683 ps            37.311 ps
every clock pin at TT (5,593 with gates and    133.6 ps (a gate)    36.9 ps
SRAMs)
every clock pin at SS                          157.7 ps             51.5 ps
clock pins over 50 ps, TT / SS                 40 / 108             0 / 19
``clk`` insertion at SS, max / mean            347.5 / 281.6 ps     337.6 / 279.0 ps
``reg_clk`` insertion at SS, max / mean        333.9 / 322.6 ps     324.5 / 311.1 ps
``reg_clk`` in test mode against function      -74.1 ps             +2.2 ps
port registers of ``clk``, worst, SS           40.1 ps late         29.8 ps early
clock buffers, count and area                  627, 140.4 um2       628, 142.6 um2
clock power at TT (clock group)                6.30 mW              6.28 mW
hold buffers after placement: func             1,515                939
hold buffers: shift / capture / both           626 / 438 / 85       602 / 327 / 56
hold buffers in all, area                      2,741, 199.8 um2     2,001, 145.9 um2
func SS setup WNS (sign-off)                   +10.9 ps             +17.7 ps
hold WNS (sign-off, FF)                        +10.6 ps             +10.3 ps
=============================================  ===================  ===================

Both runs also hold 77 hold buffers from placement. The clock power is
OpenSTA's clock group with inputs at an activity of 0.1; sign-off's own
clock figure is 3.41 mW in run 012 and 3.43 mW here.

Against the budget of ``doc/plan.rst`` (Clock tree), transition at TT is
36.9 ps (50), at SS 51.5 ps (65), ``reg_clk`` insertion 324.5 ps (400) and the
port registers 29.8 ps (40). ``clk`` insertion is 337.6 ps, 7.6 ps over the
budget of 330 ps and 12.4 ps under the limit of 350 ps. Its latest register
is under the ``u_array/feature_clock`` gate, which stays under the gate tap's
tree because it read 363.2 ps, under the 360 ps rule, only after the split
had loaded its output.

.. code-block:: text

   clk      sinks  4722  max  337.6 ps  mean  279.0 ps  limit  350.0 ps  pass
            latest   u_array/weight_operand[125]$_DFF_P_/CLK
   reg_clk  sinks   825  max  324.5 ps  mean  311.1 ps  limit  420.0 ps  pass
   slew/func/TT   37.311 ps (at most 60), u_lane0/walk_valid$_SDFF_PP0_/CLK; 0 of 5548 pins over
   port_skew/func/SS/clk  0.029826 ns (at most 0.046875), u_clkgen/phase_q$_DFF_P_/CLK

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lahore_sce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lahore_sce_vt (not signed off): 27 passed; failed: goals
     standard_cell_leakage_mw  0.038162 (at most 0.038)      recovery at 20 ps setup margin
   SIGNOFF PASS lahore_sce_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
                                                             recovery at 10 ps setup margin

The closed database passed every check. The recovery at 20 ps swapped
29,920 cells and left 38.16 uW of standard-cell leakage in sign-off, 0.4%
over the goal. The closed database carries 568 SLVT cells (8.7 uW at TT)
against about 440 in run 012, and the recovery moves a cell only where its
endpoints keep the margin. At 10 ps it swapped 33,240 cells (RVT 8.4% to
77.4%, SLVT 1.2% to 1.0%), standard-cell leakage at TT fell from 56.1 uW to
33.0 uW in the flow's report and read 35.6 uW in sign-off, and the recovered
database passed every check with func SS setup WNS +12.1 ps and hold WNS
+10.2 ps. Both verdicts are recorded in ``runs/signoff.csv``.

The build folder lies outside the project's workspace, where sign-off finds
no lock, so ``lock`` was not applicable there. ``signoff run --release`` was
then run on the same folder from the project's checkout (``-D build=``), where
the lock is compared:

.. code-block:: text

   SIGNOFF PASS lahore_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lahore_sce_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` and ``make views-check`` passed on the recovered database, and
``make views-check-bad`` caught all fifteen faults. This run is release 1.1.
