Run 030: the derivative's closure on the frozen RTL
===================================================

The derivative's frozen RTL (5f52494) with the flow of commits 70577b2 to
78b3d10, which fix the late accumulator clock, the tight accumulate hold and
the shift hold buffers at their causes (Lahore-SCE plan, Four-column
derivative, Clock tree at four columns). Synthesis, floorplan and global
placement are run 029's, whose flow is unchanged up to there; the build
started from its placement in a copy of its folder. The trials below ran the
placement and the tree in that copy, and the run then went through to GDS.
The slew repair stopped once, and sign-off of the first closed database
failed on slew at FF, so the stage was run again twice from the port-hold
database, the second time in a further copy (details below).

Trials at the tree, each judged on the tree's estimate before repair:

.. code-block:: text

   gate tap fed from the pin    accumulators 346-360 to 256-276 ps, requantizers 319-377 to
                                211-251 ps; free mean 288.6 ps; cts func hold buffers 1,534 to 2,427
   all gates on it, rebuffered  free registers 50 ps later: the tree builder's long-wire repair
                                put a repeater on the port net (wire2638, 44 um from the pin)
   repeater removed             free mean 283.8 ps; the bias gate moved onto the clk trunk by the
                                late-gate rule (363.7 ps over 360) -> rule fixed
   32 gates on their own tap    accumulators 259-274, requantizers 215-254 ps; input-port hold
   fed from the root buffer     buffers 302 to 634-860 as the load port's registers sat 30 ps
                                after the mean
   with one BUFx16f stage       accumulators 279-294 ps, requantizers 234-270 ps, mean 276.1 ps

The last arrangement is the flow's. Placement's rebuffering was tried first
with ``remove_buffers`` on every buffer, which took the scan-enable tree too
(79 nets over 32 SE pins, ``scan_enable_check`` failed) and ran
``repair_design`` for 27 minutes; it now names ABC's buffers only.

.. code-block:: text

   placement      4,781 synthesis buffers removed, 674 kept; func SS setup -451.7 ps before
                  repair (the rebuilt trees unsized), +0.5 ps after
   clock tree     clk 337.7 / 276.1 ps (max / mean) at SS on estimates, reg_clk 337.1 ps
   scan reorder   hops under 5 ps of hold 99 to 6, worst hop hold -36.4 to -4.9 ps,
                  hop length 22,290 to 23,719 um, 5,211 SI pins moved, 28 s
   port clock     after the tree -28.2 to +52.5 ps around the mean; on the global routes
                  -25.8 to +37.3 ps (run 029: -23.0 to +40.8 ps)
   global route   0 overflow; func SS setup -2.0 ps, hold +17.9 / +4.7 ps (SS / FF);
                  clk 330.2 / 282.3 ps
   detailed route 0 violations, 32 min on eight threads
   timing ECO     shift 403 hold buffers (run 029: 835), func 127 (101); ECO route: first
                  attempt stopped on DRT-1231, the second routed with 0 unrouted nets
   Vt ECO         39 swaps
   port hold      6 buffers before u_regs/write_data_q registers, 0 endpoints under 5 ps
   slew repair    Error: slew_repair.tcl, 129 u_array/wire1747 (BUFx24_ASAP7_75t_R) has no
                  larger cell

The placement's long-wire repeaters on the rebuilt trees drive up to 132
loads, and one reached 406.5 ps at SS. The slew repair's header promised a
split where a driver has no larger size, but the code stopped. It now copies
such a driver for the farther half of its loads (5f8f876). Sign-off of that
database then failed ``electrical``: 81 pins over the 320 ps limit at FF
(344.8 ps on ``u_array/net2253``, a BUFx24 on 132 loads that read 300 ps at
SS), 8 at TT, none at SS. The slew repair judged SS alone. For the
derivative it now finds pins at SS and FF, and copies any buffer on more
than 64 loads rather than sizing it up (78b3d10). Run again from the
port-hold database in a copy of the folder:

.. code-block:: text

   slew repair    1,154 pins found (SS and FF, both modes); 8 drivers copied, 1 sized up
   final          59,665 standard cells; GDS
   recovery       RVT 71.4%, SLVT 1.1%; standard-cell leakage at TT 73.3 to 46.7 uW
   SIGNOFF FAIL lahore_sce_c4 (27 passed), lahore_sce_c4_vt (28 passed): failed electrical
     fail slew/func/FF: 13 pins over; worst slew_repair_copy_3/A 0.346 ns (at most 0.32)
     fail slew/func/SS: 2 pins over; worst slew_repair_copy_3/A 0.3243 ns (at most 0.32)

The copies stood at the centre of their loads, so each hung a long wire on
the net in front of the copied driver, and the input pins of two copies
went over the limit (346 ps at FF). The copy now stands beside its driver
(dc09077), and the slew repair was run a third time from the port-hold
database in another copy of the folder. Sign-off of that result was
recorded with ``--record``:

.. code-block:: text

   slew repair    the same 1,154 pins; 8 drivers copied beside themselves, 1 sized up
   final          59,665 standard cells, 8,483.5 um2; GDS
   recovery       37,109 cells to a slower Vt; RVT 71.4%, SLVT 1.1%; standard-cell leakage
                  at TT 73.3 to 46.8 uW (runs/leakage_c4.rst)
   SIGNOFF PASS lahore_sce_c4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_c4_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slew, worst   296.1 ps at SS (wire447/A), 286.2 at TT, 303.2 at FF (slew_repair_copy_3/A)
   --release     SIGNOFF PASS lahore_sce_c4: 29 passed; lahore_sce_c4_vt: 30 passed (checkout, lock compared)

Our own checks passed on both databases
(scan-sim, reset-sim, insertion, clock-report, vt-mix, utilization and
spare-report on both, gate-enable-check, ``c4-cycle-check``,
``c4-cycle-check-bad`` and ``c4-mutant-proof`` on the closed one).

.. code-block:: text

   setup/func/SS +12.2 ps closed and recovered
   hold at FF, func and shift +11.4 ps closed, +11.3 ps recovered; at SS +28.6 ps
   clk 283.8 / 247.6 ps (max / mean at SS), reg_clk 324.8 / 312.3 ps (make clock-report)
   mean arrival (sign-off, recovered): clk 227.6 / 143.3 ps, reg_clk 287.1 / 166.8 ps (SS / FF)
   IR drop 1.27% VDD, 1.05% VSS; power 90.2 mW closed, 89.7 mW recovered at TT (estimates)
   clock pins 40.8 ps at TT, 53.8 ps at SS
   spares 683 of 59,665 standard cells (1.14%)

The tree's own budget of 330 ps for ``clk`` is met by 46.3 ps, and the
latest register is now a weight operand behind the early weight gate
(283.8 ps), not an accumulator. By gate group at SS (``make clock-report``, final
database): the eight accumulator gates 256.8 to 271.9 ps (max), the
requantizers' gates 203.5 to 252.6 ps, the free registers 283.6 / 241.6 ps
(max / mean), the loader's gate 279.6 ps, the head and skid gates 268.3 and
261.2 ps, and the register file's gates on ``reg_clk`` 323.5 and 324.8 ps.
``runs/img/030-c4-insertion.png`` draws every clock pin by its insertion,
beside ``runs/img/029-c4-insertion.png`` for run 029.

Hold buffers by the session that added them (``make hold-report``, final
databases) and by class after the tree (the hold census of ``cts.odb``):

=================================================  =======================  =======================
Cause                                              Run 029                  Run 030
=================================================  =======================  =======================
placement repair                                   168                      166
tree, func repair                                  1,534                    1,129
tree, shift repair                                 1                        87
global route                                       454                      297
timing ECO, shift                                  835                      403
timing ECO, func                                   101                      127
total on the final database                        3,093                    2,209
by mode: func / shift / capture / shared           2,089 / 672 / 143 / 21   1,553 / 114 / 372 / 4
census after the tree: chain hops                  122                      5
census after the tree: register paths              1,117                    533
census after the tree: input ports                 302                      634
census after the tree: macro inputs                161                      207
=================================================  =======================  =======================

The chains stitched on the tree took shift-only buffers from 672 to 114,
and the accumulators' earlier clock halved the tree's register-path
buffers. The input-port buffers doubled: the groups' earlier clocks moved
the mean of ``clk``, and the load port's registers came up to 30 ps after
it on the tree's estimate, where the port stage only delays early ones.
Capture buffers rose from 143 to 372, on paths between the ``reg_clk``
registers and the earlier requantizer stages in test mode. Neither was
worked on in this run.

======================================================  ====================  ====================  ====================
Figure                                                  Run 027 (rel. 1.3)    Run 029               Run 030
======================================================  ====================  ====================  ====================
func SS setup (sign-off), closed / recovered            +11.7 / +11.7 ps      +19.8 ps / not run    +12.2 / +12.2 ps
hold, worst of both modes and corners                   +0.9 ps (shift SS)    +1.7 ps (func FF)     +11.3 ps (FF)
``clk`` insertion at SS, max / mean                     309.9 / 271.7 ps      343.4 / 285.8 ps      283.8 / 247.6 ps
``reg_clk`` insertion at SS, max / mean                 336.4 / 322.0 ps      328.6 / 315.2 ps      324.8 / 312.3 ps
latest accumulator gate group                           309.9 ps              343.4 ps              271.9 ps
clock pins at TT / SS                                   41.6 / 51.8 ps        42.1 / 54.8 ps        40.8 / 53.8 ps
hold buffers                                            3,168                 3,093                 2,209
standard cells / cell area                              49,737 / 6,663 um2    64,378 / 8,595 um2    59,665 / 8,484 um2
RVT share recovered, leakage closed / recovered         76.4%, 52.9 / 30.9    not run               71.4%, 73.3 / 46.8 uW
slew at FF, worst (sign-off)                            within 320 ps         not run               303.2 ps
======================================================  ====================  ====================  ====================

Power and IR rest on the SRAMs' typical-only views and are estimates. The
figures of the last sign-off are in ``runs/signoff.csv``. Run 030's
databases were built in steps: synthesis to global placement are run 029's,
placement onward ran in a copy of its folder, and the slew repair ran three
times, the last two in further copies. Release 3.0 needs one build of one
commit.
