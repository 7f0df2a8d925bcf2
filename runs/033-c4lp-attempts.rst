Run 033: release 3.1, three attempts at the energy target
=========================================================

Three attempts of release 3.1 were built with the derivative's flow and the
core set to release 3.0's 205.632 x 158.220 um, four threads a stage and
eight for routing, two flows side by side. The first two went to GDS and
were recovered, and each database was judged by sign-off's power check with
the goal ``cell_energy_nj`` of ``signoff/lahore_sce_c4_lp_vt.toml``. The
third was judged on its routed database against the second's.

==========  =========================================================  ==========================================
Attempt     What changed                                               Built
==========  =========================================================  ==========================================
1           RTL revision 1: a gate on each hit list (``voxel_q`` and   commit ed0eaa1, ``build/c4lp``, from
            ``stored_q``) and one on the walker's state; release       synthesis, 20:20 to 21:45, recovery to
            3.0's flow                                                 21:57
2           RTL revision 2: revision 1 and gates on HITS and on the    a worktree of ed0eaa1 with the revision
            upper 28 bits of CYCLES; the tree built without dummy      and the tree stage of commit 7ed0376,
            loads (``flow/c4lp_cts.tcl``)                              from synthesis, 20:52 to 22:35, recovery
                                                                       to 22:44
3           attempt 2 with the leaf clock nets at double spacing on    attempt 2's folder copied after its tree,
            M2 to M7, by a global-route stage of its own (commit       global route 22:06, detailed route to
            7ed0376)                                                   23:05; the timing ECO's routing stopped
                                                                       at 00:19 in its third try
==========  =========================================================  ==========================================

Power and energy
----------------

=========================================  ===========  ===========  ===========
Figure (recovered database unless noted)   Release 3.0  Attempt 1    Attempt 2
=========================================  ===========  ===========  ===========
standard-cell power, closed (mW)           18.088       16.703       16.240
standard-cell power (mW)                   17.590       16.252       15.783
``clock_power_mw``                         4.288        3.639        3.241
``sequential_power_mw``                    5.750        4.984        4.912
``combinational_power_mw``                 7.552        7.628        7.631
``workload_ns``                            33,052.688   33,052.688   33,052.688
``cell_energy_nj`` (goal at most 494.19)   581.40       537.17       521.69
saving against release 3.0                 \-           7.6%         10.3%
=========================================  ===========  ===========  ===========

The goal fails on both. By the breakdown (``flow/power_breakdown.py`` on
each sign-off table), the hit-list gates saved 1.38 mW against the estimate
of 1.20 (540 registers now at 0.082 mW with their tree, their gates open on
12% of the cycles), the walker's 0.33 as estimated, the counter gates 0.09
against 0.14, and the tree without dummy loads 0.40 against 0.42 (the clock
tree fell from 1,116 to 718 cells). Logic rose by 0.06 mW, the gated
registers' own enables.

Attempt 3 was judged on the routed databases of attempts 2 and 3, which
share the placement and the tree, by sign-off's power check on each
(``route.odb`` named in a configuration of its own outside the project):
standard-cell power 16.227 mW against 16.154, ``clock_power_mw`` 3.240
against 3.179. RCX on both routed databases gave the spaced leaf nets about
a fifth less wire capacitance. The saving, 0.07 mW, is a third of the
estimate, and the spacing cost the timing ECO two failed routing tries
(DRT-1231, a pin without an access point, after 10,900 and 2,540
violations), so the run was stopped and the spacing taken out of the flow
again.

What is left is mostly work. Of attempt 2's 15.78 mW, the array's logic
(multipliers, column trees, accumulate, weight mux) is 6.5 mW with its
operands valid on 95.6% of the cycles and its products and column sums
clocked on every cycle (1.53 mW with their tree share), the weight operands
0.98 mW, and the free tree under 1,177 registers 1.70 mW, of which the
output port's 256 ``entry_data`` registers stay ungated by the plan's rule
for port registers. The remaining free registers that could be gated hold
about 0.2 mW.

The means and the drop-in
-------------------------

Sign-off of attempt 2's closed database (``signoff run
signoff/lahore_sce_c4_lp.toml``, 28 passed): ``frozen`` passes against
release 3.0's recovered database (ports, pin shapes, pin order and
outline), and so do slack (setup +10.3 ps at SS, hold +8.1 ps at FF),
clocks, power, drop (1.27%), routing, DRC, LVS, equivalence and the bench on
the RTL and both netlists. It fails ``electrical``: 23 pins at SS and 28 at
FF over the 320 ps slew limit, the worst 353.6 ps at
``slew_repair_copy_7/A``, which the slew-repair stage left. ``record`` has
no row yet.

===============  ===============  ====================  =========
Mean arrival     Release 3.0      Attempt 2, closed     Change
===============  ===============  ====================  =========
``clk`` SS       227.6 ps         231.8 ps              +4.2
``clk`` FF       143.3 ps         145.4 ps              +2.1
``reg_clk`` SS   287.1 ps         284.7 ps              -2.4
``reg_clk`` FF   166.8 ps         164.9 ps              -1.9
===============  ===============  ====================  =========

All four are within the 5 ps that the plan allows.

The load port's hold buffers
----------------------------

The hold census after the tree counts 634 input-port buffers in release
3.0, 859 in attempt 1 and 723 in attempt 2, and the final databases hold
2,209, 1,862 and 1,987 hold buffers. A study on copies of release 3.0's
placement found the cause in the loader's chain of clocks: the head and
skid registers that take ``load_data`` sit 10 to 17 ps after the mean of
``clk``, the store-write registers behind the loader's gate 35 to 38 ps
after it and the SRAMs they write on free leaves, so each hop needs hold
delay. Moving one link moves the buffers to the next:

===================================================  =====  =====  ========  ======
Trial at the tree, release 3.0's placement           Input  Paths  Macro in  Total
===================================================  =====  =====  ========  ======
release 3.0                                          634    533    207       1,382
head and skid gates on the gate tap's net            488    706    203       1,409
the same, and the SRAMs on a buffer of their own     489    688    187       1,375
head and skid gates on the trunk's second level      593    740    164       1,509
with the loader's write gate on the trunk too        609    719    582       1,922
===================================================  =====  =====  ========  ======

The means moved by under 0.7 ps in these trials. The same change on
attempt 1's placement took the input-port buffers from 857 to 548 and
added 157 on register paths, with the worst setup at the tree falling to
-33.2 ps, so it was not taken. Release 3.0's "capture" buffers (372) are
buffers that the ECO's shift pass adds on paths whose loads are functional
pins, mostly SRAM write data timed alike in both modes, and about 90 on
test-mode AXI paths into ``u_regs``. The study also found that the ECO
sessions read the SDC before the parasitics and so pick another port
reference register than sign-off, which makes their input-port hold 13.4 ps
(FF) and 18.2 ps (SS) harder than sign-off's. None of this is fixed yet.

Checks
------

On the second RTL revision: ``make c4lp-trace-check`` (13 runs, every port
equal to release 3.0's), ``make c4lp-trace-check-bad``, ``make
c4lp-cycle-check`` (33,797 cycles), ``make c4lp-sram-count`` (all eight
SRAMs' reads and writes equal) and its bad case, ``make c4lp-mutant-proof``
(46 tasks) and its bad case, sign-off's ``design``, ``bench``,
``coverage`` and ``mutants`` (pass, with survivors 93 and 109 in
unchanged code of ``lahore_control`` and ``lahore_loader``), and ``make
gate-enable-check`` on the synthesized netlist (46 gates, no input port
reaches an enable). The mutant draw over the three changed units (127
mutants) left 42, 44 and 61 in the issue unit (a stored hit of lane 0 at
offsets 20 to 25, which no run and no generated tile reached), 87, 101 and
106 (CYCLES at 2\ :sup:`20` or more, beyond the bench's watchdog, proved
equivalent below 2\ :sup:`18`) and 114 (DONE after a core reset in the
cycle of an empty tile's walk, which the locked bench does not check) as
survivors.

Not run: the recovered databases' full sign-off, the views, and attempt 1's
full sign-off of the closed database. Attempt 3 has no final database. Figures rest on the SRAMs'
abstract, typical-only views and are estimates.

Attempt 2's closed database by unit, and its clock pins by insertion delay
at SS (``make picture-units`` and ``make picture-insertion`` on it):

.. image:: img/033-c4lp-units.png

.. image:: img/033-c4lp-insertion.png
