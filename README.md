# Lahore-SCE

Lahore-SCE is the submanifold sparse 3-D convolution engine of an automotive
lidar perception accelerator, built as one flat ASAP7 hard macro in two
speed grades on one outline: 937.5 ps (1.067 GHz) and 833.3 ps (1.2 GHz).
For each occupied voxel of a 32-voxel tile it looks up the 26 neighbours in
an octree of occupancy bytes, multiplies every occupied
neighbour's 16 INT8 input channels by that offset's 16 x 16 weights, sums
exactly, and requantizes the 16 sums into one INT8 output row. Two descent
lanes feed one sequencer that drives a multiplier array of 8 inputs by 2
output channels, with eight SRAM macros for occupancy, features and weights.

![Routed clock nets of the 1.2 GHz grade (run 023) by class, over the macros and the standard-cell area](runs/img/023-g1200-clock.png)

**This checkout is not a release.** It mends two faults in every delivered
configuration and lays all four out again. The loader now writes the last
beat of a weight image of an odd number of beats, whose word it reads back
so that bits 255:128 keep their value (`eco/rtl_weight_tail.patch`, in the
patch chain of every release, tested by `make weight-tail-sim` on the RTL
and `make weight-tail-netlist` on gate netlists, and an extra bench of every
sign-off configuration). Each reset pin's assertion is now timed through
the synchronizers' clear arcs to the gated ready and valid outputs, against
the reset's clock period less the output's budget (Lahore-SCE interface,
Resets): the flow's repair sessions enable those arcs, and `make
reset-assert-check` times them on each database at SS and FF. Release 1.2
and release 1.3 are laid out from their own RTL (`flow/release12.mk`,
`flow/release13.mk`), so their functional and metal-only ECOs leave the
build and run at commit fb16a1e.

All eight mended databases are **signed off**: the closed and recovered
databases of release 1.2, the 1.2 GHz grade, release 1.3 and the
four-column derivative give SIGNOFF PASS, recorded in `runs/signoff.csv`,
and our own checks pass on each, the reset check and the odd-image test on
its final netlist among them (The mended databases, below; runs 035 and
036, `runs/035-mends-closure.rst` and `runs/036-mends-signoff.rst`).
Sign-off of run 034's databases had failed on the loader's clock (head and
skid registers behind a repeater of the tree), on `load_dest[1]`'s setup
through hold buffers, on one slew pin and on the derivative's die area;
run 035 built the four again with the flow's mends and routed one V1
corner-spacing marker of release 1.2 around by a scripted stage
(`flow/drc_fix.tcl`). These databases were built step by step in one
working folder, not by one uninterrupted `make signoff` of a clean clone,
and no release is made of them.
The releases below keep their commits, runs and verdicts, and their
databases are built by their own commits.

**Release 3.0** is commit 60aeb18. It adds the four-column derivative,
`lahore_sce_c4`: release 1.3's RTL at COLUMNS = 4, the specification's
planned size, a macro of its own on its own outline (209.952 x 162.540 um)
whose hand-off views carry its own name, so that a chip library can hold
it beside `lahore_sce`. Run 031 built it with `make signoff
SIGNOFF_FLAGS=--record` in an empty folder of a clean clone of commit
60aeb18, in one uninterrupted run of 3 h 50 min, together with releases
1.3, 2.0 and 1.2 (`runs/031-release-3.0.rst`). All nine verdicts are
SIGNOFF PASS and recorded in `runs/signoff.csv`: the derivative's closed
(`signoff/lahore_sce_c4.toml`, 27 passed) and recovered database
(`signoff/lahore_sce_c4_vt.toml`, 28 passed), and the seven of releases
1.3, 2.0 and 1.2 (28 passed each). The released seven have the DEF and
netlist digests of runs 019, 023 and 025 at every stage, and the
derivative's equal run 030's. `signoff run --release` passes on the
derivative's two from the project's checkout at commit 60aeb18, where the
lock is compared (29 passed on the closed and 30 on the recovered
database). The derivative is **signed off** (Release 3.0: the four-column
derivative, below).

**Release 3.1**, a revision of the derivative for lower standard-cell
energy on the workload, is in progress and not released (Release 3.1, in
progress, below). Its RTL is frozen at commit 7ed0376, and its best
attempt so far uses 10.3% less standard-cell energy than release 3.0
against the 15% that it aims for (run 033).

**Release 2.0** is commit 997fe2e. Run 023 built it with `make signoff
SIGNOFF_FLAGS=--record` in an empty folder of a clean clone of commit
5a3df93, in one uninterrupted run of 2 h 22 min: release 1.2's two
databases, rebuilt from their frozen RTL, patches and scripts, and the
1.2 GHz grade, a second implementation of release 1.2's RTL at 833.3 ps on
release 1.2's outline and pins. Release 1.2's stages equal run 019's at
every stage, the ECO and the recovery included (DEF and netlist digests,
`runs/023-release-2.0.rst`).

Both grades are **signed off**. All four verdicts are SIGNOFF PASS, 28
passed each and recorded with `--record` in `runs/signoff.csv`:
`signoff/lahore_sce.toml` and `signoff/lahore_sce_vt.toml` on release 1.2's
ECO'd and recovered databases, and `signoff/lahore_sce_1200.toml` and
`signoff/lahore_sce_1200_vt.toml` on the grade's closed and recovered ones,
with the lock not applicable in the clean clone. `signoff run --release`
passes on all four from the project's checkout, where the lock is compared
(30 passed each).
`signoff/pending` is empty, and our own checks pass on all four databases
(scan-sim, reset-sim, insertion, clock-report, vt-mix, utilization, and the
gate-enable check on both grades' netlists).

**Release 1.2** is commit e16bec0. Run 019 built it with `make signoff`
in an empty folder of a clean clone of commit 39f2593: the closed database of
release 1.1, rebuilt from its frozen RTL and scripts, then the functional ECO
on it, then the leakage recovery on the ECO's result. Release 1.2 registers
the AXI4-Lite write channel ahead of the register file's clock gates, so
that no input port reaches a clock-gate enable, and `axi_bvalid` comes one
register cycle later (`doc/interface.rst`, Access timing). The change is
`eco/rtl.patch` and `eco/bench.patch` on the frozen RTL and bench, and a
script on the routed layout (`doc/plan.rst`, Functional ECO). No base cell
moved, and the outline, pins and macros are those of release 1.0.

Run 019 gave SIGNOFF PASS on `signoff/lahore_sce.toml` (the ECO's
database, with `frozen`, `equiv` and `rtl`) and
`signoff/lahore_sce_vt.toml` (the recovered database), 28 passed each.

**Release 1.1** is commit 9f8a598 (run 016). Its closed database is what
`make final` builds in `build/` from this checkout, whose `rtl/`, `tb/`,
`constraints/` and stage scripts are those of release 1.1. Run 017 rebuilt
it from an empty folder and matched run 016 at every stage, routing, the
timing ECO and the recovery included. **Release 1.0** is commit ab3cdbd
(run 012), SIGNOFF OPEN on one clock pin at 60.683 ps of transition at TT
against 60 ps.

**Release 1.3** is commit 1f62606. It is the 1.067 GHz macro again:
release 1.2's RTL implemented afresh with 558 spare cells in 22 clusters,
and a metal-only ECO on that layout that adds LAYER.PERR_LANE, so that an
in-field test can reach every parity checker of the occupancy store. Run 027 built it with
`make signoff SIGNOFF_FLAGS=--record` in an empty folder of a clean clone
of commit 95c20ce, in one uninterrupted run of 3 h 16 min, together with
release 1.2 and release 2.0 (`runs/027-release-1.3.rst`). Release 1.2's
and release 2.0's databases have run 019's and run 023's DEF and netlist
digests at every stage, and release 1.3's have run 025's. All seven
verdicts are SIGNOFF PASS, 28 passed each, recorded in `runs/signoff.csv`:
release 1.3's closed base (`signoff/lahore_sce_13.toml`), recovered base
(`signoff/lahore_sce_13_vt.toml`) and metal ECO
(`signoff/lahore_sce_metal.toml`, with `frozen` base_layers, `equiv` and
`rtl`), and the four configurations of releases 2.0 and 1.2.
`signoff run --release` passes on all seven from the project's checkout,
where the lock is compared (30 passed each). Release 1.3 is **signed
off**, and its base layers, the recovered base, are what a later
metal-only ECO starts from (`doc/plan.rst`, Metal-only ECO).

The **four-column derivative**, `lahore_sce_c4`, is release 3.0 (above,
and Release 3.0: the four-column derivative, below).

The RTL was frozen at e168404, and the changes since then are listed with
their reasons in `doc/plan.rst` (RTL freeze). The clock tree's budget and how
the flow holds it are in `doc/plan.rst` (Clock tree).

## The mended databases (runs 035 and 036)

Each cell gives the closed and the recovered database, in that order. The
figures are sign-off's (extracted, SS for setup, the worst corner and mode
for hold) unless a make target is named. The specification's targets are
those of the configuration's own section below.

| target | release 1.2 | 1.2 GHz grade | release 1.3 | derivative |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, 28 / 29 passed (run 035) | SIGNOFF PASS, 29 / 29 (runs 036 / 035) | SIGNOFF PASS, 29 / 29 (run 035) | SIGNOFF PASS, 28 / 29 (run 036) |
| core clock, func SS setup WNS | +18.1 / +14.1 ps at 937.5 ps | +16.6 / +14.4 ps at 833.3 ps | +14.9 / +14.3 ps | +9.0 / +9.0 ps |
| hold WNS | +8.7 / +10.1 ps | +2.2 / +2.2 ps | +5.5 / +10.3 ps | +10.7 / +11.0 ps |
| port registers off the mean of `clk` at SS | 36.4 ps (limit 46.9) | 28.6 ps (limit 41.7) | 29.8 ps (limit 46.9) | 23.9 ps (limit 46.9) |
| insertion at SS, `clk` / `reg_clk` (`make insertion`) | 327.2 / 319.9 ps | 348.0 / 325.3 ps | 324.0 / 342.7 ps | 286.9 / 326.6 ps |
| clock-pin transition at TT (limit 60 ps) | 39.3 ps | 39.3 ps | 42.4 ps | 44.8 ps |
| pin transition (limit 320 ps) | 297.2 ps worst | 299.9 ps worst | 297.7 ps worst | 299.1 ps worst |
| reset assertion at SS, `rst_n` to `load_ready` (`make reset-assert-check`) | 393.8 / 393.8 ps (bound 467.5) | 343.5 / 343.3 ps (bound 363.3) | 411.5 / 411.5 ps (bound 467.5) | 409.7 / 409.7 ps (bound 467.5) |
| odd-length weight image | `make weight-tail-sim` on the RTL; `make weight-tail-netlist` and sign-off's extra bench on both final netlists | as release 1.2 | as release 1.2 | as release 1.2, at four columns |
| function | bench, coverage, mutants, `gatesim`, `equiv` and `rtl` pass | as release 1.2 | as release 1.2 | as release 1.2 |
| SLVT / RVT share (`make vt-mix`) | 0.9% / 9.6%; 0.8% / 75.4% | 2.9% / 9.5%; 2.2% / 71.2% | 0.6% / 9.6%; 0.6% / 74.8% | 1.5% / 9.0%; 1.2% / 68.5% |
| standard-cell leakage, TT 25 C (`make leakage-recovery`) | 54.1 to 31.9 uW | 64.5 to 42.0 uW | 53.3 to 31.4 uW | 75.7 to 49.6 uW |
| power on the workload at TT (estimate) | 84.95 / 84.70 mW | 95.73 / 95.46 mW | 85.17 / 84.93 mW | 90.52 / 90.04 mW |
| static IR drop, VDD (estimate) | 1.32% | 1.75% | 1.44% | 1.28% |
| die, placed standard cells | 30,712 um2; 49,557 | 30,712 um2; 49,595 | 30,712 um2; 50,195 | 34,126 um2; 60,483 |
| DRC, LVS | pass | pass | pass | pass |
| hand-off views | `make views`; `make views-check` passes, 16 bad cases seen to fail | `make g1200-views`; check passes, 19 bad cases seen to fail | `make r13-views`; check passes, 19 bad cases seen to fail | `make c4-release-views`; check passes, 27 bad cases seen to fail; chip library with release 1.3 passes and its bad case fails |

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates. The sections below give each released
configuration's figures at its release.

## The 1.067 GHz grade (release 1.2)

The figures are run 019's, which run 023 rebuilt with the same digests and
the same sign-off figures.

| target | specification | result (run 019) |
|---|---|---|
| core clock | 937.5 ps, setup at SS, 0.63 V, 100 C | func SS setup WNS +17.7 ps on the ECO's database, +12.1 ps recovered (sign-off, extracted) |
| hold | at SS and FF | WNS +10.3 ps on the ECO's database, +10.2 ps recovered, at FF in both modes |
| register clock | 1,875 ps, divided, synchronous | timed with `clk` in func, no exception; its 84 port registers at most 58.8 ps off their mean at SS (limit 93.75) |
| scan shift mode | 100 MHz | setup +1,430.0 ps at SS, hold +10.3 ps at FF |
| uncertainty, derates | 28 / 8 ps, 5% OCV | in both SDCs; sign-off `sdc` passes |
| port budgets | load 470 ps, output 375 ps, AXI and irq 845 ps | in the SDCs from the mean clock arrival; port registers at most 29.6 ps off the mean of `clk` at SS (limit 46.9); no input port reaches a clock-gate enable (`make gate-enable-check`) |
| insertion delay | at most 350 ps, 420 ps divided | 337.7 ps `clk`, 324.9 ps `reg_clk` at SS, extracted (`make insertion`); the tree's own budget of 330 ps for `clk` is missed by 7.7 ps |
| clock-pin transition | at most 60 ps at TT (sign-off) | 47.34 ps at sign-off's 5,591 pins; 45.4 ps at TT and 53.9 ps at SS over all 5,636 clock pins, gates and SRAMs included (`make clock-report`) |
| pin transition | Liberty's 320 ps | 0 pins over at every corner, worst 291.1 ps at SS |
| full scan | eight chains | 5,584 flops in eight chains of 698, 3 lockup latches; `make scan-sim` shifts all eight on the ECO's and the recovered netlist |
| clock gating | gated banks, operands, lanes, requantizers, loader, bias and scale | 37 ICGx8DC cells |
| SLVT share | at most 35% of instances | 1.2% on the ECO's database, 1.0% recovered (`make vt-mix`) |
| RVT share | at least 30% after recovery | 8.6% on the ECO's database, 77.3% recovered |
| leakage recovery | TT, 25 C, before and after, same database | standard cells 56.3 to 33.1 uW; SRAMs 1,031 uW, estimate (`runs/leakage.rst`); sign-off's goal figure 35.8 uW (at most 38 uW) |
| floorplan | about 1.3:1 at 54% starting utilization | core 194.886 x 149.850 um (1.301:1), die 199.206 x 154.170 um = 30,712 um2 (goal at most 30,712) |
| pin sides | load west, output east, AXI, irq and clock north | unchanged from release 1.1 (`frozen` pins, pin order and ports pass) |
| routing layers | signals M1 to M7, power M8 and M9 | signals up to M7, supply pins on M8 and M9; 0 router violations |
| static IR drop | within 3% per rail | 1.27% VDD, 1.05% VSS (estimate: SRAM power from the specification) |
| DRC, LVS | the flow's KLayout deck, metal traced to every pin | both pass |
| power | workload at the core clock | 84.9 mW at TT (estimate: SRAMs from their typical views) |
| size | about 48,000 cells (estimate) | 43,028 synthesized at COLUMNS = 2 (release 1.1: 43,187), 48,248 placed |
| throughput | tile_rate at most 1.06 | 1.0012 (67,505 cycles, 4,214 neighbours, 448 voxels) |
| function | bit-exact against the reference model | 12 bench runs pass on the RTL, the synthesized and the final netlist; coverage 100% of 1,050 lines and 422 branches; mutants pass; `equiv` and `rtl` pass on the ECO's netlist |
| functional ECO | no base cell moved, closed figures kept | 212 cells added (0.44%), none moved, removed or resized; 362 nets routed again |
| hand-off views | GDS, LEF, Liberty SS and FF, scan netlist, SPEF, stand-alone SDC | `make views` on the recovered database; `make views-check` passes |

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates. `runs/signoff.csv` holds the recorded figures of
both configurations.

## The 1.2 GHz grade

The grade runs the same RTL, bench and function at 833.3 ps. It has its own
constraints (`constraints/g1200`, the same external delays at the faster
clock), its own sign-off configurations (`signoff/lahore_sce_1200.toml` on
the closed database, `signoff/lahore_sce_1200_vt.toml` on the recovered one,
both on the locked `signoff/lahore_sce_1200.limits.toml`) and its own folder,
`build/g1200`, which `flow/grade.mk` fills with the closing flow's stages.
Three settings differ from release 1.2's flow: the array's two operand
gates hang on the clock trunk's second level, a last stage buffers
input-port hold paths as sign-off times them, one corner at a time, and the
core is release 1.2's (`doc/plan.rst`, Speed grade). The RTL is unchanged.

| target | specification | result (run 023) |
|---|---|---|
| core clock | 833.3 ps, setup at SS, 0.63 V, 100 C | func SS setup WNS +13.0 ps on the closed database, +12.9 ps recovered (sign-off, extracted) |
| hold | at SS and FF | WNS +6.8 ps closed (shift, FF), +8.6 ps recovered, in both modes |
| register clock | 1,666.6 ps, divided, synchronous | timed with `clk` in func, no exception; its 84 port registers at most 66.3 ps off their mean at SS (limit 83.3) |
| scan shift mode | 100 MHz | setup +1,431.7 ps at SS (+1,281.8 ps recovered), hold as above |
| uncertainty, derates | 28 / 8 ps, 5% OCV | in both of the grade's SDCs; sign-off `sdc` passes |
| port budgets | load 470 ps (363 ps inside), output 375 ps, AXI and irq 845 ps | in the SDCs from the mean clock arrival; port registers at most 37.7 ps off the mean of `clk` at SS (limit 41.7, budget 40); no input port reaches a clock-gate enable (gate-enable check on the grade's netlists) |
| insertion delay | at most 350 ps, 420 ps divided | 332.1 ps `clk`, 322.4 ps `reg_clk` at SS, extracted (`make insertion`); the tree's own budget of 330 ps for `clk` is missed by 2.1 ps |
| clock-pin transition | 50 ps at TT and 65 ps at SS (the tree's budget), 60 ps at TT (sign-off) | 42.6 ps at TT and 54.9 ps at SS over all 5,636 clock pins, gates and SRAMs included (`make clock-report`); 42.737 ps at sign-off's 5,591 |
| pin transition | Liberty's 320 ps | 0 pins over at every corner, worst 313.7 ps at SS |
| full scan | eight chains | 5,584 flops in eight chains of 698, 3 lockup latches where a chain passes from `clk` to `reg_clk`; `make scan-sim` shifts all eight on the closed and the recovered netlist |
| clock gating | as release 1.2 | 37 ICGx8DC cells |
| SLVT share | at most 35% of instances while closing | 2.0% closed, 1.6% recovered (`make vt-mix`) |
| RVT share | at least 30% after recovery | 9.9% closed, 71.7% recovered |
| leakage recovery | TT, 25 C, before and after, same database | standard cells 59.3 to 37.9 uW; SRAMs 1,031 uW, estimate (`runs/leakage_1200.rst`) |
| drop-in | die at most 30,712 um2; outline, pins, pin order and ports of release 1.2 | die 199.206 x 154.170 um (30,712 um2); `frozen` outline, pins, pin_order and ports against release 1.2's database: 0 changes; the LEF matches release 1.2's in size and in all 385 signal pins (`make g1200-views-check`) |
| routing layers | signals M1 to M7, power M8 and M9 | signals up to M7, supply pins on M8 and M9; 0 router violations |
| static IR drop | within 3% per rail, SRAM power scaled with the clock | 1.44% VDD, 1.37% VSS (estimate) |
| DRC, LVS | the flow's KLayout deck, metal traced to every pin | both pass |
| power | workload at the core clock | 95.6 mW at TT closed, 95.4 mW recovered (estimate) |
| size | same RTL and memories, COLUMNS = 2 | 43,028 synthesized, 48,717 placed, cell area 6,561.7 um2 |
| throughput | tile_rate at most 1.06, tile_time_us recorded | 1.0012 (67,505 cycles); 56.25 us a tile at 833.3 ps, against 63.29 us at 937.5 ps |
| function | release 1.2's, cycle for cycle | the locked bench's 12 runs pass at 0.8333 ns on the RTL, the synthesized and the final netlist; coverage 100% of lines and branches; mutants pass; `equiv` and `rtl` pass |
| hand-off views | GDS, LEF, Liberty SS and FF, scan netlist, SPEF, stand-alone SDC | `make g1200-views` on the recovered database; `make g1200-views-check` passes, and `make g1200-views-check-bad` catches all 18 faults |

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates.

## Release 1.3 (1.067 GHz, spare cells and PERR_LANE)

Release 1.3 is release 1.2's RTL implemented afresh in `build/r13` by
`flow/release13.mk`, with 558 spare cells placed after global placement
(`doc/plan.rst`, Spare cells), and a metal-only ECO on the recovered base
that adds LAYER.PERR_LANE (`doc/plan.rst`, Metal-only ECO). Its RTL and
bench are release 1.2's with `eco/rtl_1.3.patch` and `eco/bench_1.3.patch`.
The base takes the grade's two early operand gates, double spacing on the
upper clock nets, the input-port hold stage, a slew repair on extracted
wires, and a recovery that leaves input-port paths alone. Its chains pass
from one clock branch to another only through lockup latches, and its
register-file flops hang on the leaves that the tree itself built.

![Spare cells of release 1.3 by kind, the 38 taken by the metal ECO in red, and the 67 nets that the ECO routed again (run 027)](runs/img/027-metal-eco.png)

The figures are run 027's, which equal run 025's stage for stage
(`runs/027-release-1.3.rst`, `runs/025-release-1.3.rst`).
`runs/signoff.csv` holds the figures of the closed base, the recovered base
and the metal ECO.

| target | specification | result (run 027) |
|---|---|---|
| core clock | 937.5 ps, setup at SS | func SS setup WNS +11.7 ps closed, recovered and after the metal ECO (sign-off, extracted) |
| hold | at SS and FF | +0.9 ps closed (removal at the register reset synchronizer from `reg_rst_n`, shift, SS), +8.6 ps recovered, +6.5 ps after the metal ECO |
| port budgets | as release 1.2 | port registers at most 30.6 ps off the mean of `clk` at SS (limit 46.9) |
| insertion delay | at most 350 ps, 420 ps divided; the tree's own 330 ps for `clk` | 309.9 ps `clk`, 336.4 ps `reg_clk` at SS (`make insertion`); the tree's own budget is met |
| clock-pin transition | 50 ps at TT and 65 ps at SS (the tree's budget), 60 ps at TT (sign-off) | 41.6 ps at TT and 51.8 ps at SS over all clock pins (`make clock-report`); 41.669 ps at sign-off's 5,643 |
| pin transition | Liberty's 320 ps | 0 pins over, worst 288.2 ps at SS after the slew repair sized up two drivers |
| full scan | eight chains | 5,636 flops (52 of them spares) in eight chains of 704 or 705, 3 lockup latches; `make scan-sim` shifts all eight on both databases |
| spare cells | scan flops on `clk` and `reg_clk`, NAND2, NOR2, XOR2 or XNOR2, AOI or OAI, a mux, INV, buffers, ties; a cluster within 30 um of every point; about 1 to 2% of the instances | 22 clusters of 25 cells (27 in the four beside the register file), 558 in all, 1.12% of the standard cells and 1.05% of their area; every point of the standard-cell area within 26.9 um in a straight line (`make spare-report`) |
| SLVT share | at most 35% while closing | 0.6% closed and recovered (`make vt-mix`) |
| RVT share | at least 30% after recovery | 10.6% closed, 76.4% recovered |
| leakage recovery | TT, 25 C, before and after, same database | standard cells 52.9 to 30.9 uW; sign-off's goal figure 34.1 uW (at most 38 uW) |
| drop-in | outline, pins, pin order and ports of release 1.2 | `frozen` passes against release 1.2's database |
| static IR drop | within 3% per rail | 1.28% VDD, 1.11% VSS (estimate) |
| power | workload at the core clock | 85.1 mW at TT closed, 84.9 mW recovered (estimate) |
| size | as release 1.2 | 43,028 synthesized, 49,737 standard cells placed with the spares, cell area 6,662.8 um2; 3,168 hold buffers (release 1.2: 2,126) |
| function | release 1.2's, cycle for cycle | the bench's 12 runs, coverage, mutants, `equiv` and `rtl` pass on both databases |
| metal-only ECO | LAYER.PERR_LANE in spares and metal alone, every timing target met | 38 spares in six clusters, 67 nets routed again, +2,112 um of wire, no cell added, removed, moved, resized or swapped (`frozen` base_layers passes); touched paths at least +227.7 ps setup at SS and +39.1 ps hold at FF (`make metal-report`) |
| function of release 1.3 | PERR_LANE 0 to 5 inverts parity bit 48 + PERR_LANE, 6 and 7 none, 0 as release 1.2 | release 1.3's bench (12 runs) with coverage 100% of 1,052 lines and 422 branches and mutants pass; `equiv` against the new RTL's synthesis and `rtl` pass on the ECO's netlist; `make store-sim` checks the stored bit and fails on release 1.2's RTL; mutant 94 proved equivalent (`make start-taken-proof`) |
| hand-off views | as release 1.2 | `make metal-views`; `make metal-views-check` passes with the LEF equal to release 1.2's (385 of 385 signal pins), `make metal-views-check-bad` catches all 18 faults |

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates.

## Release 3.0: the four-column derivative

The derivative is release 1.3's RTL at COLUMNS = 4, the planned size of the
specification: 32 products a cycle, 8 cycles an occupied neighbour and
33,797 cycles on the workload tile, against 67,505 at two columns. It is a
macro of its own, `lahore_sce_c4`, on its own outline, with the same port
names, pin sides, clocks, modes, port budgets, eight SRAMs and targets,
built in `build/c4` by `flow/c4.mk` (`make c4-layout`, any stage as `make
c4-STAGE`) and judged by `signoff/lahore_sce_c4.toml` (closed) and
`signoff/lahore_sce_c4_vt.toml` (recovered) on the locked
`signoff/lahore_sce_c4.limits.toml`, which now holds the die-area goal of
its RTL freeze. Its RTL is frozen at commit 5f52494 (`eco/rtl_c4.patch`),
and its outline, units, floorplan, clock tree and spares are derived in
`doc/plan.rst` (Four-column derivative). Its hand-off views carry its own
name (`make c4-views`, `doc/integration.rst`, The four-column derivative).

![Clock pins of the derivative by insertion delay at SS after routing (run 031), with each clock gate's mean and max](runs/img/031-c4-insertion.png)

![Standard cells of the derivative by unit, over the macros, release 3.0 (run 031's database, whose picture equals run 030's byte for byte)](runs/img/030-c4-units.png)

| target | specification | result (run 031, the release run of commit 60aeb18, whose databases equal run 030's) |
|---|---|---|
| core clock | 937.5 ps, setup at SS | func SS setup WNS +12.2 ps on the closed and the recovered database (sign-off, extracted) |
| hold | at SS and FF, the flow's 5 ps margin | +11.4 ps closed and +11.3 ps recovered, at FF in both modes; +28.6 ps at SS |
| insertion delay | at most 350 ps, 420 ps divided; the tree's own 330 ps | 283.8 ps `clk` (mean 247.6), 324.8 ps `reg_clk` at SS; accumulator gates at most 271.9 ps (`make clock-report`) |
| clock-pin transition | 60 ps at TT (sign-off), 50 / 65 ps (the tree's budget) | 40.8 ps at TT and 53.8 ps at SS over all clock pins |
| max slew | 320 ps at every corner | 303.2 ps at FF, 296.1 ps at SS, 286.2 ps at TT (sign-off) |
| full scan | eight chains | 6,552 flops in eight chains of 819, 3 lockup latches, stitched again on the built tree; `make scan-sim` shifts all eight |
| SLVT / RVT share | at most 35%; at least 30% after recovery | 1.1% / 71.4% recovered |
| leakage recovery | TT, 25 C, before and after | standard cells 73.3 to 46.8 uW (`runs/leakage_c4.rst`) |
| floorplan | 1.3:1 at 54% starting utilization; die area at most 34,126 um2 | core 205.632 x 158.220 um (1.300:1), die 209.952 x 162.540 um = 34,125.6 um2 |
| static IR drop | within 3% per rail | 1.27% VDD, 1.05% VSS (estimate) |
| power | workload at the core clock | 90.2 mW closed, 89.7 mW recovered at TT (estimates) |
| size | 96,000 cells at most | 57,344 synthesized (57,336 without the SRAMs), 59,665 standard cells at the end |
| spares | 1 to 2% of the standard cells | 683 (1.14%), `make spare-report` passes |
| throughput | `tile_rate` at most 1.06, four columns | 1.0025 (33,797 cycles); `make c4-cycle-check` holds the count |
| function | bit-exact, at four columns | 12 bench runs pass on the RTL, the synthesized and the final netlist; mutants pass, and survivors 2, 9 and 96 of a second draw are proved equivalent (`make c4-mutant-proof`); `equiv` passes |
| hand-off views | LEF, Liberty at SS and FF, GDS, netlist, SDC, named `lahore_sce_c4` | `make c4-views`; `make c4-views-check` passes and catches all 26 bad cases; a chip netlist with release 1.3's macro simulates through reset |

Run 031, the release run, gives **SIGNOFF PASS** on both databases, 27
passed on the closed and 28 on the recovered one with the lock not
applicable in the clean clone, recorded with `--record` in
`runs/signoff.csv`, and all our own checks pass on both (scan-sim,
reset-sim, insertion, clock-report, vt-mix, utilization, spare-report, the
gate-enable check, `make c4-cycle-check` and its bad case, and `make
c4-mutant-proof`). `signoff/pending` is empty. `signoff run --release`
passes on both from the project's checkout at commit 60aeb18, where the
lock is compared (29 passed on the closed and 30 on the recovered database). The same run wrote the views named
`lahore_sce_c4` and passed their check, all 26 bad cases and the chip
library simulation with release 1.3's macro.

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates.

Run 030 closed the derivative on its frozen RTL
(`runs/030-c4-closure.rst`). In runs 028 and 029 the accumulator and
requantizer gates' clocks ran from the pin on the north edge down to the
trunk at the core's centre and back north, so `clk` reached 343.4 ps
against the tree's own 330 ps, and the accumulate hold from the column sums
fell to +1.7 ps. Those gates now have a tap of their own at the pin, ABC's
buffer chains are rebuilt as trees at placement (the accumulators' bank
select had passed eleven buffers in series), and the scan chains are
stitched again on the built tree, so that shift hops run from late leaves
to early ones. `clk` came down to 283.8 ps and the hold buffers from 3,093
to 2,209 (`doc/design_review.rst`, C14 to C20). Run 030 was built in steps
from run 029's placement, and its slew repair was run again twice after
fixes (a driver with no larger size is now copied, pins are found at SS and
FF, and a copy stands beside its driver). Run 031, one build of one
commit, gave the same databases at every stage.

## Release 3.1 (in progress): power recovery of the derivative

Release 3.1 is a revision of `lahore_sce_c4` for lower standard-cell energy
on the workload, meant to replace release 3.0 in a chip library with the
same name, outline, pins, ports, budgets, clocks, modes, SRAMs and function
cycle for cycle. It is not released yet. Its RTL is frozen at commit
7ed0376 (`eco/rtl_c4lp.patch`: gates on the two hit lists, the walker,
HITS and the upper bits of CYCLES), it is built in `build/c4lp` by
`flow/c4lp.mk` with its own stages in `flow/c4lp_stages.mk` (the tree
without dummy loads), and it is
judged by `signoff/lahore_sce_c4_lp.toml` (closed, frozen against release
3.0's recovered database) and `signoff/lahore_sce_c4_lp_vt.toml`
(recovered, with the energy goal). The plan is `doc/plan.rst` (Power
recovery of the derivative), and release 3.0's breakdown is
`runs/power_c4.rst` (run 032).

| figure | target | release 3.0 (run 032) | release 3.1, best attempt (run 033) |
|---|---|---|---|
| standard-cell energy, recovered | at most 494.19 nJ (85%) | 581.40 nJ (17.590 mW) | 521.69 nJ (15.783 mW, 10.3% less, attempt 2), **not met** |
| `workload_ns` | equal | 33,052.688 ns | 33,052.688 ns |
| mean arrival of `clk`, SS / FF | within 5 ps | 227.6 / 143.3 ps | 231.8 / 145.4 ps (attempt 2, closed) |
| mean arrival of `reg_clk`, SS / FF | within 5 ps | 287.1 / 166.8 ps | 284.7 / 164.9 ps (attempt 2, closed) |
| ports, pins, pin order, outline | frozen against release 3.0 | | `frozen` passes (attempt 2, closed) |
| every bench run, port by port | equal to release 3.0 | | 13 runs equal (`make c4lp-trace-check`); 33,797 cycles |
| SRAM reads and writes | outside the target | 90,163 on the workload run | equal for each SRAM (`runs/sram_access_c4.rst`) |

![Standard cells of release 3.1 by unit, attempt 2's closed database (run 033)](runs/img/033-c4lp-units.png)

Three attempts missed the energy target (run 033), so it stands in
`signoff/pending` with the best figure. The array's arithmetic, its
products and column sums clocked on 95.6% of the cycles and the output
port's registers, which keep their free clock, are most of what is left.
Attempt 2's closed database fails sign-off only on slew (23 to 28 pins over
320 ps) and on the record row it does not have yet. Timing, drop and power
figures rest on the SRAMs' abstract, typical-only views and are estimates.

## Open items

- **Sign-off's `rtl` verdict on a loaded machine.** Run 035's sign-off of
  the grade's closed database failed `rtl` (170 registers' next states and
  128 outputs, with registers that the check's optimising RTL read had
  renamed left unpaired), in 4,933 s with three other sign-off runs, CI and
  a detailed route on the machine. The same database passed `rtl` in run
  036, alone (495 s) and in a full recorded run (SIGNOFF PASS). Which step
  of the first run failed is not known, since the check keeps only its last
  read's folder.
- **Grade: margins of the mended databases.** The late-port stage moved
  `u_issue/list[1].stored_q[24]` to a nearer leaf, and the scan hop from it
  to `stored_q[22]` holds by +2.2 ps at FF, the grade's worst hold figure on
  both databases. `clk` reaches 348.0 ps at SS against the limit of 350 ps
  and the tree's own budget of 330 ps.
- **Derivative: margins of the mended databases.** Setup holds by +9.0 ps
  at SS on both databases, on `load_last` to `u_loader/ready_q` through
  six hold buffers and `u_loader/_4528_`, the gate whose `load_dest[0]`
  input the port-setup rounds moved onto that port's input buffer; the
  third slew round left the worst pin at 299.1 ps against 320
  (run 036). The port-setup stage finds one path per endpoint, so a second
  start to the same register is seen only by the next round.
- **Grade: hold census at 40 ps.** With the loader's skid registers moved
  onto the trunk, the tree's census found three shift-repair hold buffers on
  func paths with 40.7 to 47.2 ps of setup at SS (`scan_in[5]` and two
  `load_data` bits), under its usual 50 ps, so the grade's census stops at
  40 ps (`flow/grade.mk`). The later stages and sign-off time those paths.
- **Four-state gate simulation of the derivative.** On its synthesized
  netlist Icarus leaves the first tile unknown, because the walker's child
  registers have no reset and the next-node logic mixes them in before the
  level select, so the occupancy SRAM model sees an unknown address. The RTL
  reads only registers already written. `make weight-tail-netlist` runs on
  Verilator in two states for that reason.
- **Release 3.1: energy target.** Three attempts reached 521.69 nJ at best
  against 494.19 nJ (run 033), listed in `signoff/pending`. The third
  (leaf clock nets at double spacing) was judged on its routed database,
  where it saved 0.07 mW, and stopped in its timing ECO's routing.
- **Release 3.1: closure, views and release run.** The slew repair left 23
  to 28 pins over 320 ps on attempt 2's closed database. No database of
  release 3.1 has passed sign-off yet, its views are not written and its
  release run is not made.
- **Release 3.1: load-port hold buffers.** Their cause is the loader's chain
  of clocks (head and skid registers 10 to 17 ps after the mean, store-write
  registers 35 to 38 ps after it, SRAMs on free leaves); moving one link
  moves the buffers to the next, and no fix is in yet. The ECO sessions also
  time input-port hold 13 to 18 ps harder than sign-off, because they read
  the SDC before the parasitics.
- **Release 3.1: mutant survivors.** 42, 44 and 61 (a stored hit of lane 0
  at offsets 20 to 25, which no run reaches), 87, 101 and 106 (CYCLES at
  2^20 or more, proved equivalent only below 2^18) and 114 (DONE after a core
  reset in the cycle of an empty tile's walk, which the locked bench does not
  check); sign-off's own draw left 93 and 109 in unchanged code.
- **Derivative: input-port hold buffers.** With the accumulator and
  requantizer groups clocked earlier, the mean of `clk` fell and the load
  port's registers sit up to 30 ps after it on the tree's estimate. The
  tree's repair then buffered 634 input-port hold paths against 302 in run
  029, which takes back part of what the other changes saved.
- **Derivative: mutant 96.** It is equivalent only for an AXI4-Lite master
  that keeps AWVALID up until its transfer (Lahore-SCE interface, Ports),
  which the proof assumes. A master that breaks that rule can tell it
  apart.
- **Derivative: views check in CI.** Every bad case of `make
  c4-views-check-bad` is a one-fault copy of views written from a routed
  database, so CI runs none of the 26. CI runs the chip library check and
  its bad case on netlists of the global placements (`make
  c4-early-library`), which tests the renaming and the chip top but not
  the routed netlists.

- **Reset removal in release 1.3's closed base.** `reg_rst_n` reaches the
  register reset synchronizer's RESETN with +0.9 ps of removal in shift at
  SS, the closed base's worst hold figure. The port-hold stage buffers data
  pins only, since `insert_buffer` leaves that net alone. The recovered base,
  on which the metal ECO is built, has +8.6 ps.
- **Wires moved by the metal ECO.** Routing the 63 nets of the metal ECO,
  the detailed router also changed the wires of four nets that the edit did
  not list (`u_issue/_4231_`, `u_regs/_2772_`, `u_wgt0/_00_` and the clock
  leaf net `clknet_leaf_144_clock_trunk_net`). Cells and base layers are
  unchanged, and sign-off passes on the new wires, but a later metal ECO
  should expect such changes on its routing layers (`make metal-report`).
- **Hold buffers of release 1.3.** The early operand gates cost 548 hold
  buffers over run 024 (3,168 against 2,620), most of them added by the
  tree's func repair.
- **ECO route attempts.** Release 1.2's timing ECO route still needs its
  third attempt and the grade's its second, after pins without access
  (DRT-1231). Release 1.3's base routes at the first, with the neighbours
  of such a pin in the rows above and below routed too (`ECO_ACCESS_ROWS`).
  Release 1.2 and the grade keep their settings, so that their digests
  hold.
- **Insertion budget.** `clk` reaches its latest register in 337.7 ps at SS
  in release 1.2 and in 332.1 ps in the 1.2 GHz grade, under the limit of
  350 ps but over the tree's own budget of 330 ps (`doc/plan.rst`, Clock
  tree). Release 1.3's base meets it at 309.9 ps, with the early operand
  gates and double spacing on the upper clock nets together (runs 024 and
  025). Release 1.2 and the grade are unchanged.
- **Hand-off views.** The register interface's arcs are related to `clk`,
  so the chip must add the two-cycle exceptions given in
  `doc/integration.rst`. The Liberty models of both grades rest on the SRAMs'
  typical-only views.
- **Port timing in the flow.** The flow's repair and recovery sessions load
  both corners, so a port delay refers to another register than in
  sign-off, which loads one: 13.8 ps at FF on the grade (run 021), 38.7 ps
  at SS on release 1.3's base (run 025). The grade and release 1.3 buffer
  input-port hold paths as sign-off times them, and release 1.3's recovery
  leaves input-port paths under 200 ps alone. Release 1.2's flow is
  unchanged.
- **Interface gaps.** Release 1.3's interface specification gives the edges
  of STATUS.DONE and STATUS.BUSY after the last row and of `axi_bvalid` for
  a START write, and its bench tests them and a register reset after edge
  T+1 of a START (`doc/design_review.rst`, E2 and E5). Release 1.2's bench
  is unchanged.
- Release 1.2's functional ECO put 27 of its registers on one `reg_clk` leaf
  (38 sinks), whose pins are its worst clock pins (45.4 ps at TT, budget
  50), and its scan groups in chains 0 to 4 cross to `clk` stages 86 to
  109 um away, held by hold buffers, not lockup latches. The grade and
  release 1.3, built afresh from its RTL, have the base flow's chains with
  3 lockup latches.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the integration guide (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `lahore_sce.sv` is the top. This is the frozen RTL of release 1.1; each release's is this with the patches of `eco/` applied to a copy |
| `tb/` | the self-checking testbench and the SRAM simulation models, as frozen at release 1.1; release 1.2's bench adds `eco/bench.patch` |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | test tiles and expected rows (`cases/`, generated by `model/make_cases.py`), the scan model, the checks of the views and the recovery against bad inputs, the proof that mutant 94 is equivalent (`start_taken/`), the odd-length weight images (`weight_tail/`), the reset check's bad case (`reset_assert/`), the drc-fix stage's bad marker lists (`drc_fix/`), and release 3.1's port-trace wrapper (`trace/`), SRAM access counter (`power/`) and mutant draw and proofs (`c4lp_mutants/`) |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/g1200/` holds the 1.2 GHz grade's, `constraints/c4/` the four-column derivative's |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and our own layout checks; `flow/release12.mk` runs them for release 1.2, `flow/grade.mk` for the 1.2 GHz grade, `flow/release13.mk` for release 1.3 with its spare cells (`flow/spares.tcl`, `flow/spare_report.tcl`), `flow/c4.mk` for the four-column derivative, `flow/c4lp.mk` with the `flow/c4lp_*` files for release 3.1; `flow/drc_markers/` lists the sign-off drc markers that the drc-fix stage routes around |
| `eco/` | release 1.2's RTL and bench patches, release 1.3's, the four-column derivative's RTL patch (`eco/rtl_c4.patch`), the loader's mend that every release takes (`eco/rtl_weight_tail.patch`) and release 3.1's (`eco/rtl_c4lp.patch`); the leakage recovery; and, outside the build, the functional ECO of release 1.2 (`eco/functional.mk`, `eco/functional.tcl`, `eco/functional_repair.tcl`) and the metal-only ECO of release 1.3 (`eco/metal.mk`, `eco/metal.tcl`), which the flow at commit fb16a1e runs |
| `signoff/` | sign-off configurations of release 1.2's closed and recovered databases, of the 1.2 GHz grade's, of release 1.3's (and of its metal ECO, built at commit fb16a1e), of the four-column derivative's closed and recovered databases, and of release 3.1's; the locked limits of both grades and of the derivative, and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, the leakage report, and `signoff.csv`, the figures of the recorded sign-off runs |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, SymbiYosys (`sby`, for `make start-taken-proof`), Python 3 with
pytest, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which judges every result. Only its `SIGNOFF PASS` counts
as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, then four groups side by side, each into a log of its own under `build/ci`: release 1.2's `signoff run --only lock,design,bench,coverage,mutants`, its flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and `make weight-tail-sim` with its bad case; the 1.2 GHz grade's `lock` and `design` checks on both its configurations, its flow through global placement and `--early` on it; release 1.3's `lock`, `design` and `bench`, the same flow and `--early`, and `make store-sim`; and the four-column derivative's `lock`, `design` and `bench` at four columns, its flow through global placement with the floorplan check, `--early` on it, `make c4-cycle-check` and `make c4-mutant-proof`, then release 3.1's `lock`, `design` and `bench`, `make c4lp-cycle-check`, `make c4lp-trace-check` and its bad case, `make c4lp-sram-count` and `make c4lp-mutant-proof`; when all four have run, `make c4-early-library` |
| `make place` | synthesis, floorplan, power grid, placement with scan and timing repair |
| `make cts`, `make global_route`, `make route` | clock tree, port-register clock balance and repair in both modes, global routing and repair, fill and detailed routing |
| `make eco`, `make vt-eco` | the timing ECO on extracted parasitics (shift, then func) with only the changed nets routed again, and a setup ECO by Vt swaps alone |
| `make final`, `make gds` | the closed database of release 1.1's RTL (`rtl/` as it stands), its DEF and netlists, and its GDS, in `build/` |
| `make eco-sources`, `make r12-STAGE`, `make r12-layout`, `make r12-recovery` | release 1.2's RTL and bench (`build/eco/src`, `build/eco/design.json`), any stage of its closing flow in `build/eco` (release 1.3's without the spare cells), its GDS and its leakage recovery |
| `make signoff` | the four layouts side by side: release 1.2, the 1.2 GHz grade, release 1.3 and the four-column derivative, each closed and recovered; our own checks and `signoff run` on each of the eight databases (`signoff/lahore_sce.toml`, `signoff/lahore_sce_vt.toml`, `signoff/lahore_sce_1200.toml`, `signoff/lahore_sce_1200_vt.toml`, `signoff/lahore_sce_13.toml`, `signoff/lahore_sce_13_vt.toml`, `signoff/lahore_sce_c4.toml`, `signoff/lahore_sce_c4_vt.toml`); then the hand-off views of all four with their checks (`make c4-release-views` for the derivative); it stops first unless 50 GB are free under `build/` (`SIGNOFF_FREE_GB`) |
| `make g1200-STAGE` | any stage or report of the closing flow on the 1.2 GHz grade in `build/g1200`, as in `make g1200-place`, `make g1200-final` or `make g1200-clock-report` |
| `make g1200-recovery`, `make signoff-g1200` | the grade's leakage recovery, and our own checks and `signoff run` on its closed and recovered databases (release 1.2's closed database must exist, since the drop-in check compares against it) |
| `make g1200-views`, `make g1200-views-check`, `make g1200-views-check-bad`, `make g1200-model-arcs RUN=...` | the grade's hand-off views in `build/g1200/views`, checked as release 1.2's and with their LEF against release 1.2's (run `make views` first), and its model-arc table (`doc/model_arcs_1200.rst`) |
| `make r13-STAGE`, `make r13-layout`, `make signoff-r13` | any stage of the closing flow on release 1.3 in `build/r13`, its GDS and leakage recovery, and our own checks and `signoff run` on its closed and recovered databases |
| `make spare-report`, `make spare-report-bad`, `make picture-spares` | spare cells by kind and cluster, their reach and share (`SPARE_DB` names the database); the check on ten bad inputs; the spares over the plan |
| `make c4-STAGE`, `make c4-layout`, `make c4-recovery`, `make signoff-c4` | any stage of the closing flow on the four-column derivative in `build/c4`, its GDS, its leakage recovery, and our own checks and `signoff run` on its closed and recovered databases |
| `make c4-cycle-check`, `make c4-cycle-check-bad` | the derivative's workload tile must take exactly 33,797 cycles on its RTL; the same with the issue unit's hit bypass switched off, which must fail |
| `make c4-mutant-proof` | the proofs that survivors 2, 9 and 96 of the derivative's second mutation draw are equivalent at the ports of their units (sby), each with a task that must fail |
| `make c4-picture-insertion` | the derivative's clock pins by insertion delay at SS with each clock gate's mean and max (`CLOCK_INSERTION_DB` names another database) |
| `make c4-views`, `make c4-views-check`, `make c4-views-check-bad`, `make c4-views-library`, `make c4-views-library-bad`, `make c4-model-arcs RUN=...` | the derivative's hand-off views of its recovered database in `build/c4/views`, each naming the macro `lahore_sce_c4`; their check as release 1.2's, with the name in every view and against release 1.3's views (no module or GDS cell name in common but the kit's and the SRAMs', the same model arcs), and on views with one fault each; a gate simulation of a chip top with release 1.3's macro and the derivative through reset, and the same with the derivative's netlist under the release's name, which must fail; its model-arc table (`doc/model_arcs_c4.rst`) |
| `make c4-early-library` | the chip library check and its bad case without a routed database: release 1.3's and the derivative's scan netlists written from their global placements, the derivative's renamed `lahore_sce_c4`, simulated through reset in one chip top, and again with the derivative's netlist under the release's name, which must fail as a module defined twice |
| `make c4lp-STAGE`, `make c4lp-layout`, `make c4lp-recovery` | any stage of release 3.1's flow in `build/c4lp` (release 3.0's, with the stages of `flow/c4lp_stages.mk`), its GDS and its leakage recovery |
| `make c4lp-trace-check`, `make c4lp-trace-check-bad` | every run of either release's bench on release 3.0's and release 3.1's RTL, each port's every change compared; the same with `irq` a cycle late, which must fail |
| `make c4lp-cycle-check` | release 3.1's workload tile must take exactly 33,797 cycles |
| `make c4lp-sram-count`, `make c4lp-sram-count-bad` | each SRAM's reads and writes on the workload run for both releases, which must be equal (`runs/sram_access_c4.rst`); the same with one more feature read, which must fail |
| `make c4lp-mutant-proof`, `make c4lp-mutant-proof-bad`, `make c4lp-mutants` | the proofs that release 3.1's surviving mutants are equivalent at their unit's ports (sby, each with a task that must fail); the same with two gates stuck at 0 and with a top that reads `busy`, which must fail; the whole draw over the three changed units with the bench runs (about 35 min) |
| `make c4-power-breakdown RUN=...`, `make c4lp-power-breakdown RUN=...`, `make c4-power-breakdown-bad` | sign-off's per-instance power summed by class, unit, clock-gate group, free register and the registers that logic feeds, for release 3.0's two databases (`runs/power_c4.rst`) or for both releases' recovered ones (`runs/power_c4lp.rst`); the breakdown on a netlist without the array's cells, which it must refuse |
| `make picture-units` | standard cells of the final DEF by unit over the macros |
| `make store-sim`, `make store-sim-bad`, `make start-taken-proof` | the stored occupancy words under PERR_LANE through a wrapper of the bench, and the same on release 1.2's RTL, which must fail; the proof that mutant 94 is equivalent at the ports (sby) |
| `make r13-views`, `make r13-views-check`, `make r13-views-check-bad` | release 1.3's hand-off views of its recovered database in `build/r13/views`, checked as release 1.2's and with their LEF against release 1.2's |
| `make gate-enable-check`, `make gate-enable-check-bad` | no input port may reach a clock gate's enable in func mode, on release 1.2's synthesis and final netlist; the same check on release 1.1's netlist, which it must fail |
| `make reset-assert-check`, `make reset-assert-check-bad` | each reset pin's assertion timed through the synchronizers' clear arcs to the gated ready and valid outputs at SS and FF on extracted wires (`RESET_ASSERT_DB`, the final database by default), against the reset's clock period less the output's budget; the same with the clear arcs left out and on a copy with a chain of buffers after the register synchronizer, which must fail |
| `make weight-tail-sim`, `make weight-tail-sim-bad`, `make weight-tail-netlist` | the odd-length weight images of `tests/weight_tail` on release 1.2's, release 1.3's and the derivative's RTL; the same on release 1.2's RTL without `eco/rtl_weight_tail.patch`, which must see the row of the dropped beat; the same on a gate netlist (`WEIGHT_TAIL_NETLIST`, `WEIGHT_TAIL_COLUMNS`) |
| `make digests` | digests of the DEF and netlist of every stage's database, to compare two builds |
| `make views`, `make views-check`, `make views-check-bad`, `make model-arcs RUN=...` | the hand-off views of the recovered database (GDS, LEF, Liberty at SS and FF, scan netlist and chains, SPEF, a stand-alone SDC for each mode and corner), their consistency check, the check on views with one fault each, and the model-arc table of the integration guide (`doc/model_arcs.rst`) |
| `make vt-mix`, `make utilization`, `make insertion INSERTION_STAGE=final` | our own layout checks: Vt shares, utilization by region, insertion delay at SS |
| `make scan-sim`, `make reset-sim` | shift through every scan chain of the placed (or, with `SCAN_DB`, final) netlist; four-state RTL simulation through both minimum resets |
| `make picture-clock`, `make picture-plan`, `make picture-final` | the picture above (routed clock nets by class), the floorplan by macro instance, and a picture of the GDS |
| `make clock-report STAGE=cts`, `global_route` or `final` | clock-pin transition at TT and SS at every clock pin, insertion, tree cells, clock power and the test-mode arrival of `reg_clk` |
| `make hold-report` | hold buffers of the final database by the session that added them, and by mode (func, shift, capture) |
| `make leakage-report RUN=NNN` | writes `runs/leakage.rst` from release 1.2's recovered folder |
| `make g1200-leakage-report RUN=NNN`, `make r13-leakage-report RUN=NNN`, `make c4-leakage-report RUN=NNN` | write `runs/leakage_1200.rst`, `runs/leakage_13.rst` and `runs/leakage_c4.rst` from the grade's, release 1.3's and the derivative's recovered folders |
| `python3 model/make_cases.py` | writes `tests/cases/` again (the files are generated, do not edit them) |

Each stage saves a database under `build/` and reruns only when the content of
its inputs or settings changed. `make signoff BUILD=DIR` builds and judges in
another folder.
