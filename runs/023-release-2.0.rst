Run 023: release 2.0, release 1.2 rebuilt and the 1.2 GHz grade
================================================================

``make signoff SIGNOFF_FLAGS=--record`` in an empty folder of a clean clone
of commit 5a3df93, started once and not touched until it ended
(2 h 22 min on this machine, four threads a stage, routing on eight). It
rebuilt release 1.2 (release 1.1's closed database, the functional ECO on
it, the recovery on the ECO's result) and, beside it, the 1.2 GHz grade from
release 1.2's RTL at 833.3 ps with its own leakage recovery, and judged all
four databases.

.. code-block:: text

   grade, clock tree  u_array/u_feature_gate/u_icg: latest register at 327.9 ps, moved from
                      clknet_2_0_0_clock_gate_tap_net to clknet_2_2_0_clock_trunk_net (62.9 um)
   grade, ECO         shift 762 hold buffers, func 209; ECO route: 7157 nets listed (second attempt)
   grade, Vt ECO      +4.3 ps to +13.0 ps, 1 swap
   grade, port hold   3 buffers: accumulator[366], accumulator[40], feature_stash[1] SI,
                      from -2.5 to +4.7 ps one corner a session
   grade, recovery    Vt swaps applied: 30264
   SIGNOFF PASS lahore_sce: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_1200_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.2 came out as run 019 built it. Every stage of release 1.1's
closed database, the synthesized netlist, the ECO's final database and the
recovered database have run 019's DEF and netlist digests (``make digests``
and ``flow/digests.tcl`` on both folders), although ``flow/floorplan.tcl``,
``flow/clock_split.tcl``, ``flow/global_route.tcl``, ``eco/functional.tcl``
and ``eco/functional_repair.tcl`` changed since, only in settings that
release 1.2 leaves unset, in comments and in shared procedures. Its
sign-off figures equal run 019's.

The grade repeated run 021 stage for stage (the same repair figures, the
same ECO route attempts and the same port-hold endpoints), and its
closed database gives sign-off run 021's figures after the port-hold stage.
``lock`` is not applicable in the clean clone, and ``record`` wrote
``runs/signoff.csv``. ``signoff run --release`` was then run on all four
configurations from the project's checkout, where the lock is compared:
SIGNOFF PASS on all four, 30 passed each.

Worst setup slack at SS by class (sign-off's parasitics, one corner loaded)
---------------------------------------------------------------------------

===========================================  ==================  =================
Start unit to end unit                       Run 019, 937.5 ps   Run 023, 833.3 ps
===========================================  ==================  =================
``u_array`` to ``u_array``                   +18.8 (accumulate)  +13.0 (multiply)
``u_loader`` to ``u_loader``                 +17.7               +19.9
``u_loader`` to ``u_lane0`` / ``u_lane1``    +131.3              +27.0
``u_lane1`` to ``u_issue``                   +98.7               +32.1
``u_issue`` to ``u_walker``                  over +150           +37.1
``u_clkgen`` (core reset) to ``load_ready``  +37.6               +36.7
``out_ready`` to ``u_control``               +33.5               +63.6
``load_*`` to ``u_loader``                   +62.1               +66.6
===========================================  ==================  =================

Results
-------

Release 1.2's figures of this run equal run 019's, so the table compares
run 019 with the grade.

=============================================  ===================  ===================
Figure                                         Run 019 (937.5 ps)   Run 023 grade (833.3 ps)
=============================================  ===================  ===================
func SS setup WNS, closed / recovered          +17.7 / +12.1 ps     +13.0 / +12.9 ps
func FF hold WNS, closed / recovered           +10.3 / +10.2 ps     +8.0 / +8.6 ps
func SS hold WNS, closed / recovered           +16.3 / +16.3 ps     +17.9 / +30.2 ps
shift SS setup, closed / recovered             +1,430.0 / +1,370.7  +1,431.7 / +1,281.8 ps
shift FF hold, closed / recovered              +10.3 / +10.2 ps     +6.8 / +8.6 ps
LVT / RVT / SLVT, closed                       90.2 / 8.6 / 1.2%    88.1 / 9.9 / 2.0%
RVT / SLVT, recovered                          77.3 / 1.0%          71.7 / 1.6%
``clk`` / ``reg_clk`` insertion at SS          337.7 / 324.9 ps     332.1 / 322.4 ps
clock pins at TT / SS (``make clock-report``)  45.4 / 53.9 ps       42.6 / 54.9 ps
port registers off the mean, ``clk`` at SS     29.6 ps (of 46.9)    37.7 ps (of 41.7)
hold buffers (timing ECO shift / func; more)   947 / 92; 125 ECO    762 / 209; 3 port hold
cell area (sign-off)                           6,505.4 um2          6,561.7 um2
placed cells                                   48,248               48,717
standard-cell leakage at TT, closed / recov.   56.3 / 33.1 uW       59.3 / 37.9 uW
power at TT, closed                            84.9 mW              95.6 mW
IR drop VDD / VSS                              1.27 / 1.05%         1.44 / 1.37%
tile time (67,505 cycles)                      63.29 us             56.25 us
=============================================  ===================  ===================

Figures that rest on the SRAMs' typical views (timing through the macros,
power and IR drop) are estimates.

After the run, in its folder: ``make views`` and ``make g1200-views``,
``make views-check`` and ``make g1200-views-check`` (the grade's LEF against
release 1.2's), ``make g1200-model-arcs RUN="run 023"``,
``make picture-clock`` on the grade's folder (the picture below), the
digests, and the worst slack by class above, in a session of ours that
loads one corner and sign-off's parasitics.
Both views checks pass. The grade's LEF matches release 1.2's in size
(199.206 x 154.17 um) and in all 385 signal pins, name, direction and
shapes, and its VDD and VSS straps are the same. ``make views-check-bad``
caught 15 of 15 faults on release 1.2's views, and ``make
g1200-views-check-bad`` 18 of 18 on the grade's, the three faults of the
reference LEF included, with the LEF clean against a copy of itself.

Not run in this folder: the digests of the grade's stages (it has no
earlier build to compare with), and the model-arc table of release 1.2,
whose models did not change.

.. image:: img/023-g1200-clock.png
   :width: 600
