Run 028: the four-column derivative's first full pass
=====================================================

Release 1.3's RTL at ``COLUMNS`` = 4 (``eco/rtl_c4.patch``), built by
``make c4-layout`` in ``build/c4`` from commit 5f52494 with release 1.3's
closing flow, from synthesis to GDS, on the outline that the specification's
rule gives for its cell area. The slew repair stopped once and was resumed
from the port-hold database with the fix below. Sign-off ran on the closed
database, and the leakage recovery and its sign-off on the result.

.. code-block:: text

   synthesis      57,344 cells, 7,116.6 um2 (run 009: 56,687 on the RTL of its day)
   floorplan      core 205.632 x 158.220 um (1.300:1), die 209.952 x 162.540 um, 54.0%
   spares         633 cells in 25 clusters, every free point within 26.9 um
   placement      func SS setup +0.6 ps on placement estimates, ideal clocks; 583 endpoints
                  from -206.4 ps before repair
   clock tree     clk 377.0 ps, reg_clk 392.7 ps at SS on placement estimates;
                  u_loader/u_gate/u_icg moved onto the trunk's second level (369.8 ps)
   global route   0 overflow; func SS setup +0.0 ps, hold +11.8 / +4.4 ps (SS / FF)
   detailed route 0 violations, 30 min on eight threads
   timing ECO     shift 1,108 hold buffers, func 195; ECO route: first attempt stopped on
                  DRT-1231 at u_array/g_bank[1].g_step[0].u_gate/u_icg/SE after 20 min,
                  the second (9,293 nets with the neighbour rows) routed with 0 violations
   port hold      0 endpoints under 5 ps in either mode or corner
   slew repair    Error: slew_repair.tcl, 106 test_mode has no cell driving it

``test_mode`` is held by case analysis, so the flow's input buffering leaves
it alone, and on the taller core its wire from the south pins reaches the
clock unit's four loads at 303 to 306 ps at SS, within the repair's 20 ps of
the 320 ps limit. The slew repair sized up a pin's driver and had none to
size. It now puts a BUFx16f inside the core at such a port's pin (735bed1),
and the stage was resumed from the port-hold database with ``make -o``.

.. code-block:: text

   slew repair    slew_repair_test_mode4836 BUFx16f_ASAP7_75t_L at the port test_mode
   final          64,449 standard cells, 8,599.7 um2, 58.9% of the core
   SIGNOFF FAIL lahore_sce_c4: 27 passed; failed: design, record
     fail design bench/runs: 13 runs (at most 12)
     error record run: runs/signoff.csv has no row for lahore_sce_c4

Every check of the layout passed: ``slack``, ``clocks``, ``electrical``,
``ir``, ``drc``, ``lvs``, ``equiv``, ``rtl`` and the bench on both
netlists. The two failures are of the configuration. The derivative's
design description had added the ``list_overlap`` tile as a thirteenth run,
where sign-off allows twelve, and the corners run now takes it instead
(735bed1). The record check wants one run with ``--record``.

.. code-block:: text

   pass setup/func/SS: 0.015337 ns, out_ready to u_control/done_held$_SDFFE_PP0N_/D
   pass hold/func/FF: 0.007546 ns, u_array/accumulator[608]$_DFF_P_/QN to u_array/accumulator[863]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.044173 ns (at most 0.046875), u_loader/skid_data_q[0]$_DFF_P_/CLK
   pass drop/VDD: 1.272 %, drop/VSS: 1.0539 %
   pass tile_rate: 1.0025

The leakage recovery then swapped Vt on the closed database, and both
configurations were judged again with ``--record`` once the corners run
took the new tile in place of a thirteenth run:

.. code-block:: text

   recovery       RVT 74.3%, SLVT 0.6%; standard-cell leakage at TT 68.8 to 39.9 uW
   SIGNOFF PASS lahore_sce_c4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_c4_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     recovered: setup/func/SS +12.0 ps (accumulator[768] into accumulator[31]), hold/func/FF +7.5 ps

The own checks passed on both databases except ``spare-report``: 633
spares are 0.98% of the standard cells, under the plan's 1 to 2%, because
release 1.3's 5 x 4 grid gives the larger core only three more clusters. The
next pass takes a 6 x 5 grid.

=================================================  ====================  ====================
Figure                                             Run 027 (rel. 1.3)    Run 028 (derivative)
=================================================  ====================  ====================
columns, cycles on the workload tile               2, 67,505             4, 33,797
``tile_rate``                                      1.0012                1.0025
synthesized cells / cell area                      43,036 / 5,324 um2    57,344 / 7,117 um2
standard cells placed / cell area at the end       49,737 / 6,663 um2    64,449 / 8,600 um2
die                                                199.206 x 154.170 um  209.952 x 162.540 um
die area                                           30,712 um2            34,126 um2
spine / requantizer band at synthesis, padded      -                     63.0% / 59.0%
spine / requantizer band placed, padded            49.3% / 46.4%         52.5% / 49.1%
func SS setup (sign-off, extracted)                +11.7 ps              +15.3 ps
hold, worst of both modes                          +0.9 ps (shift SS)    +7.5 ps (func FF)
global-route overflow, router violations           0, 0                  0, 0
``clk`` insertion at SS, max / mean                309.9 / 271.7 ps      335.1 / 286.6 ps
``reg_clk`` insertion at SS, max / mean            336.4 / 322.0 ps      370.7 / 352.6 ps
latest accumulator gate group                      309.9 ps              335.1 ps
clock pins at TT / SS (``make clock-report``)      41.6 / 51.8 ps        38.6 / 52.2 ps
port registers off the ``clk`` mean at SS          30.6 ps               44.2 ps
lockup latches                                     3                     3
hold buffers                                       3,168                 3,245
spares                                             558 (1.12%)           633 (0.98%)
SLVT / RVT share, closed                           0.6% / 10.6%          0.6% / 8.6%
RVT share, recovered                               76.4%                 74.3%
standard-cell leakage at TT, closed / recovered    52.9 / 30.9 uW        68.8 / 39.9 uW
func SS setup, recovered (sign-off)                +11.7 ps              +12.0 ps
power at TT, workload                              85.1 mW               90.5 mW
IR drop VDD / VSS                                  1.28 / 1.11%          1.27 / 1.05%
=================================================  ====================  ====================

Power and IR rest on the SRAMs' typical-only views and are estimates.

The hold buffers by the session that added them (``make hold-report``):
168 by the tree stage, 1,335 by the tree's func repair, 30 by its shift
repair, 409 at global route, 1,108 by the ECO's shift repair (683 for
shift paths, 395 for capture, 30 shared) and 195 by its func repair. By
mode, 1,939 serve func paths, 683 shift and 425 capture. The share of the
cells is 5.0%, against 6.4% in release 1.3. No stage removes a buffer that
a later repair made unnecessary, so the count is the repairs' and was not
checked buffer by buffer against the final timing.

Worst paths by class at SS, from sign-off: the input port ``out_ready``
into the run control (+15.3 ps), the reset synchronizer's output to
``load_ready`` (+49.5 ps), and within the array the accumulate, which the
tree's func repair met at +0.07 ps on estimates with the accumulator
registers clocked late. Hold is worst on the accumulator's scan hops at FF
(+7.5 ps) and on the issue unit's lookup into lane 0 at SS (+23.4 ps). The
reset removal at the register reset synchronizer was not under the
port-hold margin in this build, so its new buffer was not needed.

Insertion by gate group (``make clock-report``): the eight accumulator
gates reach 321.1 to 335.1 ps and the requantizers' gates 294.3 to 332.2
ps, against 298.8 ps for the free registers and 238.7 ps for the early
feature gate. The review of the placed trial read 361 to 380 ps there on
global routes, about 347 ps routed, and the routed figure came in under
its estimate.

The review of this build's placement and tree found three faults that the
next pass fixes in the flow (Lahore-SCE design review, C6, C7 and C12): the
load port's skid registers at 44.2 ps from the mean against sign-off's
46.9 ps, the ``reg_clk`` mux 66.5 um from the divider, and the spare share.
