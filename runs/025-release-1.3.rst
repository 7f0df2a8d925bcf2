Run 025: release 1.3's base with the early operand gates, and its metal ECO
============================================================================

Run 024's build again from its placement, with the grade's two early
operand gates (``R13_EARLY_GATES``), in a worktree of commit 9cd7862 under
``/var/cache``, and copied into ``build/r13`` of the project's checkout for
sign-off. The port-hold stage stopped once on the register reset
synchronizer's RESETN pins, which it had listed at +0.9 and +1.0 ps of
removal in shift at SS and where ``insert_buffer`` leaves the net alone. The
stage now leaves asynchronous pins to their removal check (9cd7862), and the
build went on from that stage.

.. code-block:: text

   clock tree     u_array/u_feature_gate/u_icg: latest register at 330.9 ps, moved from
                  clknet_2_0_0_clock_gate_tap_net to clknet_2_2_0_clock_trunk_net (52.5 um)
                  u_array/u_weight_gate/u_icg: latest register at 337.4 ps, moved (45.8 um)
   global route   clock nets at double spacing: 130; 0 overflow
   detailed route 0 violations, 22.3 min on eight threads
   timing ECO     shift 778 cells, func 295; ECO route: 7395 nets listed, first attempt
   Vt ECO         1 swap
   port hold      15 buffers (u_regs write data, address, strobe and read_ready registers,
                  -8.8 to +4.2 ps in shift one corner a session); two RESETN pins left
   slew repair    5 pins within 20 ps of 320 ps at SS (worst u_wgt1/_17_/B at 320.0 ps):
                  u_loader/_3036_ and u_loader/_2824_ INVx1 -> INVx2
   SIGNOFF PASS lahore_sce_13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   recovery       Vt swaps applied: 33254; RVT 77.5%, SLVT 0.6%
   SIGNOFF FAIL lahore_sce_13_vt: 28 passed; failed: slack
     fail setup/func/SS: -0.00648 ns, load_dest[1] to u_loader/ready_q$_DFF_P_/D; 2 of 12723 endpoints miss

The early gates took ``clk`` from 344.1 to 309.9 ps at SS, under the tree's
own budget of 330 ps for the first time in any build of this design, and
the feature registers came back within 46.9 ps of the port registers' mean,
so ``clocks`` passed. This build has both the early gates and double
spacing on the upper clock nets, so the share of each was not measured
apart. The slew repair met a pin at 320.0 ps, which the limit just
allows and which run 024 did not have, so it was needed here.

The recovered database missed setup at SS by 6.5 ps on ``load_dest[1]``
into the loader's ready register. The recovery had moved the path's loader
cells to RVT while its own sessions still gave the endpoint more than its
10 ps floor. Those sessions load both corners, so an input port's delay
refers to another register than in sign-off, which loads one corner: here
at least 16.5 ps apart. The recovery of release 1.3 now keeps the cells of every
input-port path under 40 ps of setup in its own sessions
(``RECOVERY_INPUT_LIMIT``, release 1.3 only), and it ran again on the same
closed database.

.. code-block:: text

   recovery, again  input-port paths under 200 ps: 175; Vt swaps applied: 32725; RVT 76.4%
   SIGNOFF PASS lahore_sce_13_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal ECO        38 spares taken, 63 nets to route; ECO route: 63 nets listed, first attempt
   metal report     67 nets routed again (63 listed, and u_issue/_4231_, u_regs/_2772_,
                    u_wgt0/_00_ and clknet_leaf_144_clock_trunk_net moved by the router);
                    +2,112 um of wire; cells 130426 before and after, masters and places unchanged

A first measurement put the other reference register at 38.7 ps earlier at
SS in the recovery's sessions (``u_array/g_column[0].product[124]`` at
232.7 ps against sign-off's ``u_issue/list[0].voxel_q[17]`` at 271.4 ps),
so a limit of 40 ps kept no path. The limit is 200 ps: no input-port path
has more than 420 ps of logic, which the recovery's 1.4 step derate slows
by 168 ps. It kept 175 paths and 1,500 more cells, for 0.4 uW.

The first metal sign-off failed ``lvs`` on 1,134 cells "not at their place
in the GDS". ``metal-layout`` had streamed the GDS in a make of its own with
the database taken as built (``-o``), so the GDS of the run on the first
recovery stayed. The metal ECO's GDS now has a rule of its own in the
``Makefile``, and the second sign-off read a fresh one.

Results
-------

.. code-block:: text

   SIGNOFF PASS lahore_sce_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.011714 hold_slack_ns=0.006513 synth_cells=42927 wire_length_um=3.8714e+05

The metal ECO's own checks (scan-sim through the taken flops, reset-sim,
insertion, clock-report, vt-mix, utilization, spare-report, gate-enable,
metal-report, store-sim and store-sim-bad, start-taken-proof) pass. The
views of the metal ECO pass ``make metal-views-check`` with its LEF equal to
release 1.2's in size and all 385 signal pins, and ``make
metal-views-check-bad`` catches all 18 faults.

================================================  ==================  ==================  ==================
Figure                                            Run 019 (rel. 1.2)  Run 023 (grade)     Run 025
================================================  ==================  ==================  ==================
func SS setup, closed / recovered (sign-off)      +17.7 / +12.1 ps    +13.0 / +12.9 ps    +11.7 / +11.7 ps
hold, closed / recovered / metal ECO              +10.3 / +10.2 ps    +6.8 / +8.6 ps      +0.9 / +8.6 / +6.5 ps
``clk`` insertion at SS, max / mean               337.7 / 279.1 ps    332.1 / 284.2 ps    309.9 / 271.7 ps
``reg_clk`` insertion at SS, max / mean           324.9 / 309.0 ps    322.4 / 306.1 ps    336.4 / 322.0 ps
clock pins at TT / SS (``make clock-report``)     45.4 / 53.9 ps      42.6 / 54.9 ps      41.6 / 51.8 ps
port registers off the ``clk`` mean at SS         29.6 ps             37.7 ps             30.6 ps
lockup latches                                    3                   3                   3
hold buffers                                      2,126               2,712               3,168
standard cells / cell area                        48,248 / 6,634 um2  48,717 / 6,562 um2  49,737 / 6,663 um2
spares                                            none                none                558 (1.12%, 69.6 um2)
SLVT share, closed / recovered                    1.2% / 1.0%         2.0% / 1.6%         0.6% / 0.6%
RVT share, recovered                              77.3%               71.7%               76.4%
standard-cell leakage at TT, closed / recovered   56.3 / 33.1 uW      59.3 / 37.9 uW      52.9 / 30.9 uW
power at TT, closed                               84.9 mW             95.6 mW             85.1 mW
IR drop VDD / VSS                                 1.27 / 1.05%        1.44 / 1.37%        1.28 / 1.11%
metal ECO: spares taken, nets, wire               -                   -                   38 in 6 clusters, 67, +2,112 um
metal ECO: worst setup / hold of touched paths    -                   -                   +227.7 / +39.1 ps
================================================  ==================  ==================  ==================

Worst paths by class at SS in the closed base, from sign-off: the multiply
into ``u_array/g_column[0].product[62]`` at +11.7 ps, ``load_dest[1]`` into the loader's ready register
in the recovered base, held at its closed slack by the recovery's limit,
and the metal ECO's read-back into ``axi_rdata[19]`` at +227.7 ps.

The closed base's worst hold, +0.9 ps, is the removal check of
``reg_rst_n`` at the register reset synchronizer in shift at SS, which no
stage repairs. The early operand gates cost 548 hold buffers over run 024
(3,168 against 2,620), most of them in the tree's func repair. What was not
run: the base's stages were not rebuilt from an empty folder in one run,
nor ``make digests`` against a second build. ``signoff run --release``
from the checkout passed on all three configurations, 30 passed each.
