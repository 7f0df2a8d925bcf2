# Lahore-SCE

Lahore-SCE is the submanifold sparse 3-D convolution engine of an automotive
lidar perception accelerator, built as one flat ASAP7 hard macro at 937.5 ps
(1.067 GHz). For each occupied voxel of a 32-voxel tile it looks up the 26
neighbours in an octree of occupancy bytes, multiplies every occupied
neighbour's 16 INT8 input channels by that offset's 16 x 16 weights, sums
exactly, and requantizes the 16 sums into one INT8 output row. Two descent
lanes feed one sequencer that drives a multiplier array of 8 inputs by 2
output channels, with eight SRAM macros for occupancy, features and weights.

![Routed layout of release 1.2 (run 019): the functional ECO's new cells (dark marks) and the nets it routed again (red) over the macros and the standard-cell area](runs/img/019-eco.png)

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

The block is **signed off**. Both verdicts are SIGNOFF PASS, recorded with
`--record` in `runs/signoff.csv`: `signoff/lahore_sce.toml` on the ECO's
database, with `frozen`, `equiv` and `rtl` (28 passed), and
`signoff/lahore_sce_vt.toml` on the recovered database (28 passed), with
the lock not applicable in the clean clone. `signoff run --release` passes
on both from the project's checkout, where the lock is compared (30 passed
each). `signoff/pending` is empty.

**Release 1.1** is commit 9f8a598 (run 016). Its closed database is what
`make final` builds in `build/` from this checkout, whose `rtl/`, `tb/`,
`constraints/` and stage scripts are those of release 1.1. Run 017 rebuilt
it from an empty folder and matched run 016 at every stage, routing, the
timing ECO and the recovery included. **Release 1.0** is commit ab3cdbd
(run 012), SIGNOFF OPEN on one clock pin at 60.683 ps of transition at TT
against 60 ps.

The RTL was frozen at e168404, and the changes since then are listed with
their reasons in `doc/plan.rst` (RTL freeze). The clock tree's budget and how
the flow holds it are in `doc/plan.rst` (Clock tree).

## Targets and results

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

## Open items

- **Insertion budget.** `clk` reaches its latest register in 337.7 ps at SS,
  under the limit of 350 ps but over the tree's own budget of 330 ps
  (`doc/plan.rst`, Clock tree). The latest registers sit under the
  `u_array/feature_clock` gate, which the flow's late-gate rule left under
  the gate tap.
- **Hand-off views.** The register interface's arcs are related to `clk`,
  so the chip must add the two-cycle exceptions given in
  `doc/integration.rst`. The Liberty models rest on the SRAMs' typical-only
  views.
- The double-width rule on the upper clock nets was left out, because the
  detailed router could not clear its RECTONLY faults on M4 and M5 (run 016).
- **Interface gaps.** The interface specification does not give the edges
  at which STATUS.DONE rises and STATUS.BUSY falls after the last row, nor
  the edge of `axi_bvalid` for a START write (`doc/design_review.rst`, E5).
  A register reset after edge T+1 of a START write is specified but not
  tested (E2).
- The functional ECO put 27 of its registers on one `reg_clk` leaf (38
  sinks), whose pins are now the block's worst clock pins (45.4 ps at TT,
  budget 50). Its scan groups in chains 0 to 4 cross to `clk` stages 86 to
  109 um away and are held by hold buffers, not lockup latches.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the integration guide (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `lahore_sce.sv` is the top. This is the frozen RTL of release 1.1; release 1.2's is this with `eco/rtl.patch` applied |
| `tb/` | the self-checking testbench and the SRAM simulation models, as frozen at release 1.1; release 1.2's bench adds `eco/bench.patch` |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | test tiles and expected rows (`cases/`, generated by `model/make_cases.py`), the scan model, and the checks of the views and the recovery against bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and our own layout checks |
| `eco/` | the functional ECO of release 1.2 (the RTL and bench patches, the edit of the closed database and its repair) and the leakage recovery on its result |
| `signoff/` | sign-off configurations of the ECO's and the recovered database, the locked limits and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, the leakage report, and `signoff.csv`, the figures of the recorded sign-off runs |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which judges every result. Only its `SIGNOFF PASS` counts
as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, placement with scan and timing repair |
| `make cts`, `make global_route`, `make route` | clock tree, port-register clock balance and repair in both modes, global routing and repair, fill and detailed routing |
| `make eco`, `make vt-eco` | the timing ECO on extracted parasitics (shift, then func) with only the changed nets routed again, and a setup ECO by Vt swaps alone |
| `make final`, `make gds` | the closed database of release 1.1, its DEF and netlists, and its GDS |
| `make eco-sources`, `make eco-synth` | release 1.2's RTL and bench (`build/eco/src`, `build/eco/design.json`) and its synthesis with release 1.1's settings |
| `make functional-eco` | the functional ECO on the closed database: the edit, routing of the changed nets, hold and slew repair by mode, routing again, final database and GDS in `build/eco` |
| `make leakage-recovery` | the leakage recovery ECO on the ECO's database (Vt swaps only), its GDS, and leakage and Vt mix before and after |
| `make signoff` | everything above as needed; our own checks and `signoff run` on the ECO's database (`signoff/lahore_sce.toml`), then on the recovered one (`signoff/lahore_sce_vt.toml`) |
| `make gate-enable-check`, `make gate-enable-check-bad` | no input port may reach a clock gate's enable in func mode, on the ECO's synthesis and final netlist; the same check on release 1.1's netlist, which it must fail |
| `make picture-eco`, `make eco-size` | the ECO's cells and routed nets over the plan (the picture above); cells, nets and wire before and after the ECO |
| `make digests` | digests of the DEF and netlist of every stage's database, to compare two builds |
| `make views`, `make views-check`, `make views-check-bad`, `make model-arcs RUN=...` | the hand-off views of the recovered database (GDS, LEF, Liberty at SS and FF, scan netlist and chains, SPEF, a stand-alone SDC for each mode and corner), their consistency check, the check on views with one fault each, and the model-arc table of the integration guide (`doc/model_arcs.rst`) |
| `make vt-mix`, `make utilization`, `make insertion INSERTION_STAGE=final` | our own layout checks: Vt shares, utilization by region, insertion delay at SS |
| `make scan-sim`, `make reset-sim` | shift through every scan chain of the placed (or, with `SCAN_DB`, final) netlist; four-state RTL simulation through both minimum resets |
| `make picture-clock`, `make picture-plan`, `make picture-final` | the picture above (routed clock nets by class), the floorplan by macro instance, and a picture of the GDS |
| `make clock-report STAGE=cts`, `global_route` or `final` | clock-pin transition at TT and SS at every clock pin, insertion, tree cells, clock power and the test-mode arrival of `reg_clk` |
| `make hold-report` | hold buffers of the final database by the session that added them, and by mode (func, shift, capture) |
| `make leakage-report RUN=NNN` | writes `runs/leakage.rst` from the recovered folder |
| `python3 model/make_cases.py` | writes `tests/cases/` again (the files are generated, do not edit them) |

Each stage saves a database under `build/` and reruns only when the content of
its inputs or settings changed. `make signoff BUILD=DIR` builds and judges in
another folder.
