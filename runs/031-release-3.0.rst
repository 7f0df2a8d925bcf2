Run 031: release 3.0, all nine configurations from one clean build
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in an empty build folder under
``/var/cache`` of a clean clone of commit 60aeb18, with an empty HOME,
started once at 15:14 and not touched until it ended at 19:04 (3 h 50 min,
four threads a stage, routing on eight, four flows side by side). It
rebuilt release 1.2 (release 1.1's closed database, the functional ECO and
the recovery), release 2.0 (the 1.2 GHz grade, closed and recovered),
release 1.3 (the closed base with its spare cells, the recovered base and
the metal-only ECO on it) and the four-column derivative (closed and
recovered), judged all nine databases, and ended with release 1.3's and
the derivative's hand-off views and the derivative's views checks. The
disk had 77 GB free at the start, and the build folder held 28 GB at the
end. The most memory in use, read once a minute, was 41.9 GB of the 47 GB,
while four detailed routes ran side by side. A watchdog that would have
paused the derivative's newest OpenROAD process below 2.5 GB available
was running from 16:10 and never acted.

.. code-block:: text

   release 1.2, timing ECO route   listed, access, all (three attempts, as in runs 019, 023 and 027)
   grade, timing ECO route         7157 nets listed, second attempt (as in runs 023 and 027)
   derivative, timing ECO route    4538 nets listed, second attempt (as in run 030)
   derivative, recovery            37,109 cells to a slower Vt; RVT 71.4%, SLVT 1.1%
   SIGNOFF PASS lahore_sce:         28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_vt:      28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_1200:    28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_1200_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_13:      28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_13_vt:   28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_metal:   28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_c4:      27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lahore_sce_c4_vt:   28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clean clone, and ``record`` wrote
``runs/signoff.csv``, which came out equal to the committed file. The
derivative's closed configuration has no ``frozen`` check, since it has no
earlier release to keep. Our own checks pass on all nine databases:
scan-sim, reset-sim, insertion, clock-report, vt-mix and utilization on
each; the gate-enable check on the closed netlists and its failing case
on release 1.2; on release 1.3 the spare report on its three databases,
its failing cases on the closed base, and ``metal-report``,
``store-sim``, ``store-sim-bad`` and ``start-taken-proof`` on the metal
ECO; on the derivative the spare report on both databases, and ``make
c4-cycle-check``, its failing case and ``make c4-mutant-proof`` on the
closed one.

Digests
-------

``flow/digests.tcl`` was run on every stage of the new folder. Every DEF
and netlist digest is equal to the reference: run 026's for the released
seven, which equal those of runs 019, 023, 025 and 027, and run 030's for
the derivative:

.. code-block:: text

   release 1.1, closed        floorplan to vt_eco and final, 13 stages
   release 1.2, ECO           edit, edit_route, repair_shift, repair_func, eco, final; recovered/final
   grade                      floorplan to port_hold and final, recovered/final, 15 stages
   release 1.3                floorplan to slew_repair and final, recovered/final, 16 stages
   metal ECO                  metal/final (DEF 7de4665a)
   derivative                 floorplan to slew_repair and final, recovered/final, 16 stages (final DEF 8257f5ff)

The synthesized netlists of the ECO, the grade, release 1.3 and the
derivative differ from the references only in the build folder's name
inside their ``src`` attributes. With the name replaced, their SHA-256
sums equal run 027's and run 030's. Release 1.1's ``synth.v`` carries no
path and is equal as it stands.

So the shared scripts' new switches, which only the derivative sets
(``flow/cts.tcl``, ``flow/clock_split.tcl``, ``flow/place.tcl``,
``flow/slew_repair.tcl``, ``flow/release13.mk``, ``flow/spares.mk``), leave
every released stage as it was. Run 030, built in steps from run 029's
folder with its slew repair run three times, gave the same databases as
this one build of one commit.

Release runs and views
----------------------

``signoff run --release`` was then run on the derivative's two databases
of this folder from a worktree of the project's checkout at commit 60aeb18,
where the lock is compared, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS lahore_sce_c4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lahore_sce_c4_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first start of these two failed in ``design``, ``bench`` and nine
other checks without running them: the design's files are named under
``build/``, and the worktree had no ``build`` link to this folder. With the
link made, both were started again in empty output folders, and the
verdicts above are theirs.

The seven released configurations were not run with ``--release`` again:
their databases are run 027's, on which it passed (30 each).

At the end of the run, in the same folder: ``make metal-views`` wrote
release 1.3's views, and ``make c4-release-views`` wrote the derivative's
views named ``lahore_sce_c4`` and passed ``make c4-views-check`` (387 of
387 pins with the same arcs as release 1.3's at SS and FF; 23 GDS cells
named ``lahore_sce_c4_*``, none shared with release 1.3 but the kit's and
the SRAMs'), ``make c4-views-check-bad`` (all 26 bad cases fail with
their own message), ``make c4-views-library`` (release 1.3's and the
derivative's netlists in one chip top through reset) and ``make
c4-views-library-bad``. ``make c4-picture-insertion`` on the closed
database drew ``runs/img/031-c4-insertion.png``, whose insertion list
equals run 030's line for line. The picture of the units,
``runs/img/030-c4-units.png``, is byte for byte what this run's database
gives.

Results
-------

Every database is the same as in the reference runs, so every figure of
releases 1.3, 2.0 and 1.2 equals run 027's, and every figure of the
derivative equals run 030's (``runs/030-c4-closure.rst``,
``runs/leakage_c4.rst``). The README's table for release 3.0 names this
run. From sign-off of this run:

=================================================  ====================  ====================
Figure (derivative)                                Closed                Recovered
=================================================  ====================  ====================
func SS setup WNS (sign-off, extracted)            +12.2 ps              +12.2 ps
hold WNS, both modes and corners                   +11.4 ps (FF)         +11.3 ps (FF)
``clk`` / ``reg_clk`` insertion at SS, max         283.8 / 324.8 ps      283.8 / 324.8 ps
standard cells / cell area                         59,665 / 8,483.5 um2  59,665 / 8,483.5 um2
RVT / SLVT share                                   9.4% / 1.4%           71.4% / 1.1%
standard-cell leakage at TT, 25 C                  73.3 uW               46.8 uW
power at TT (estimate)                             90.2 mW               89.7 mW
die area                                           34,125.6 um2          34,125.6 um2
``tile_rate``                                      1.0025                1.0025
=================================================  ====================  ====================

Run 030's views were not those of its signed-off database. The
derivative's views rule told the views' make that the recovered database
was old (``make -o``), so the views written after its second slew repair
were kept when the database was built again: the netlist lacked two of
the slew repair's copies, and the model-arc table read 407.0 ps for
``axi_arvalid``'s setup at FF, 393.1 ps in this run. This run wrote its
views in an empty folder from the signed-off database, the rule now lets
the database's time count (``doc/design_review.rst``, C23), and
``doc/model_arcs_c4.rst`` is written from this run's views (``make
c4-model-arcs RUN="run 031"``); five other values moved by 0.1 to 0.5 ps.

Run 030's record and the README gave the recovered RVT share as 71.3%;
42,622 of 59,665 cells is 71.4%, as ``make vt-mix`` and
``runs/leakage_c4.rst`` give, and both now say so.

What this run did not change: the derivative's input-port hold buffers
(634 at the tree against 302 in run 029) and capture buffers (372 against
143), release 1.3's closed base at +0.9 ps of hold on the removal check
of ``reg_rst_n``, and release 1.2's timing ECO route still needing its
third attempt. Power and IR drop rest on the SRAMs' abstract,
typical-only views and are estimates.
