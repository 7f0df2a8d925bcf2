Run 027: release 1.3, all seven configurations from one clean build
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in an empty build folder under
``/var/cache`` of a clean clone of commit 95c20ce, with an empty HOME,
started once at 20:20 and not touched until it ended at 23:36 (3 h 16 min,
four threads a stage, routing on eight, three flows side by side). It
rebuilt release 1.2 (release 1.1's closed database, the functional ECO and
the recovery), release 2.0 (the 1.2 GHz grade, closed and recovered) and
release 1.3 (the closed base with its spare cells, the recovered base and
the metal-only ECO on it), and judged all seven databases. The disk had
119 GB free at the start, and the build folder held 20 GB at the end.

.. code-block:: text

   release 1.2, ECO route    listed, access, all (three attempts, as in runs 019 and 023)
   grade, ECO route          7157 nets listed, second attempt (as in run 023)
   release 1.3, timing ECO   shift 778 cells, func 295; ECO route: 7395 nets listed, first attempt
   release 1.3, Vt ECO       1 swap
   release 1.3, recovery     Vt swaps applied: 32725; RVT 76.4%, SLVT 0.6%
   metal ECO                 38 spares taken, 63 nets to route; ECO route: 63 nets listed, first attempt
   SIGNOFF PASS lahore_sce:         28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_vt:      28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_1200:    28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_1200_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_13:      28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_13_vt:   28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_metal:   28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean clone, and ``record`` wrote
``runs/signoff.csv``, which came out equal to the committed file. Our own
checks pass on all seven databases: scan-sim, reset-sim, insertion,
clock-report, vt-mix and utilization on each, the gate-enable check on the
closed netlists, and on release 1.3 the spare report on its three
databases, its failing cases on the closed base, and ``metal-report``,
``store-sim``, ``store-sim-bad`` and ``start-taken-proof`` on the metal ECO.

Digests
-------

``flow/digests.tcl`` was run on every stage of the new folder and compared
with run 026's digests, which equal those of runs 019, 023 and 025. Every
DEF and netlist digest is equal:

.. code-block:: text

   release 1.1, closed        floorplan to vt_eco and final, 13 stages
   release 1.2, ECO           edit, edit_route, repair_shift, repair_func, eco, final; recovered/final
   grade                      floorplan to port_hold and final, recovered/final, 15 stages
   release 1.3                floorplan to slew_repair and final, recovered/final, 16 stages
   metal ECO                  metal/final (DEF 7de4665a)

The synthesized netlists of the ECO, the grade and release 1.3 differ from
run 026's only in the build folder's name inside their ``src`` attributes.
With the name replaced, their SHA-256 sums are equal. Release 1.1's
``synth.v`` carries no path and is equal as it stands.

Release runs and views
----------------------

``signoff run --release`` was then run from the project's checkout at
commit 1f62606 on the databases of this folder, where the lock is compared,
each with its own output folder, four at a time: SIGNOFF PASS on all seven
configurations, 30 passed each. While the last three (release 1.2's
recovered database and both of the grade's) ran, the checkout also held
the uncommitted edits of the README and of this record that name the
release commit.

In the same folder, ``make views`` and ``make views-check`` on release 1.2,
``make metal-views``, ``make metal-views-check`` (the LEF equal to release
1.2's in size and all 385 signal pins, supplies and straps the same) and
``make metal-views-check-bad`` (all 18 faults caught), and ``make
g1200-views`` with ``make g1200-views-check`` passed. ``make
r13-leakage-report RUN=027`` wrote ``runs/leakage_13.rst``, and the picture
is ``runs/img/027-metal-eco.png``.

Results
-------

The figures of release 1.3 equal run 025's, since every database is the
same, and the README's table for release 1.3 now names this run. Run 025's
table gave release 1.2's cell area as 6,634 um2, which is run 024's figure.
Sign-off and ``make utilization`` give 6,505.4 um2 for release 1.2 in this
run, as in run 019.

================================================  ==================  ==================  ==================
Figure                                            Run 019 (rel. 1.2)  Run 023 (grade)     Run 027
================================================  ==================  ==================  ==================
func SS setup, closed / recovered (sign-off)      +17.7 / +12.1 ps    +13.0 / +12.9 ps    +11.7 / +11.7 ps
hold, closed / recovered / metal ECO              +10.3 / +10.2 ps    +6.8 / +8.6 ps      +0.9 / +8.6 / +6.5 ps
``clk`` insertion at SS, max / mean               337.7 / 279.1 ps    332.1 / 284.2 ps    309.9 / 271.7 ps
``reg_clk`` insertion at SS, max / mean           324.9 / 309.0 ps    322.4 / 306.1 ps    336.4 / 322.0 ps
clock pins at TT / SS (``make clock-report``)     45.4 / 53.9 ps      42.6 / 54.9 ps      41.6 / 51.8 ps
lockup latches                                    3                   3                   3
standard cells / cell area                        48,248 / 6,505 um2  48,717 / 6,562 um2  49,737 / 6,663 um2
spares                                            none                none                558 (1.12%)
SLVT share, closed / recovered                    1.2% / 1.0%         2.0% / 1.6%         0.6% / 0.6%
RVT share, recovered                              77.3%               71.7%               76.4%
standard-cell leakage at TT, closed / recovered   56.3 / 33.1 uW      59.3 / 37.9 uW      52.9 / 30.9 uW
power at TT, closed / recovered                   84.9 / 84.7 mW      95.6 / 95.4 mW      85.1 / 84.9 mW
IR drop VDD (sign-off)                            1.27%               1.44%               1.28%
metal ECO: spares taken, nets, wire               -                   -                   38 in 6 clusters, 67, +2,112 um
metal ECO: worst setup / hold of touched paths    -                   -                   +227.7 / +39.1 ps
================================================  ==================  ==================  ==================

What this run did not change: the closed base's worst hold is still the
removal check of ``reg_rst_n`` at the register reset synchronizer in shift
at SS (+0.9 ps), the early operand gates still cost 548 hold buffers, the
router still moved the wires of four nets that the metal ECO did not list
(one a clock leaf net), and release 1.2's timing ECO route still needs its
third attempt. Power and IR drop rest on the SRAMs' abstract, typical-only
views and are estimates.
