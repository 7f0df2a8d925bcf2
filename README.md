# Lahore-SCE

Lahore-SCE is the submanifold sparse 3-D convolution engine of an automotive
lidar perception accelerator, built as one flat ASAP7 hard macro at 937.5 ps
(1.067 GHz). For each occupied voxel of a 32-voxel tile it looks up the 26
neighbours in an octree of occupancy bytes, multiplies every occupied
neighbour's 16 INT8 input channels by that offset's 16 x 16 weights, sums
exactly, and requantizes the 16 sums into one INT8 output row. Two descent
lanes feed one sequencer that drives a multiplier array of 8 inputs by 2
output channels, with eight SRAM macros for occupancy, features and weights.

![Routed layout of run 016 with its clock nets: the upper tree in red, the gated trees in blue, the leaves in green, over the SRAM macros](runs/img/016-clock.png)

**Release 1.1** is commit 9f8a598. Run 016 built it with `make signoff` in
an empty folder of a clean checkout (commits a188f09 to 770e781, see the run
record) and judged both the closed database and the recovered database of
the leakage-recovery ECO. Release 1.1 changes the clock tree and the leakage
recovery's setup margin only. The RTL, the outline, the pins and the macro
placement are those of release 1.0.

The block is **signed off**. Both verdicts are SIGNOFF PASS, recorded with `--record` in `runs/signoff.csv`: `signoff/lahore_sce.toml` (27 passed) and `signoff/lahore_sce_vt.toml` (28 passed), and `signoff run --release` passes on both. `signoff/pending` is empty.

**Release 1.0** is commit ab3cdbd (run 012). It was SIGNOFF OPEN on one
clock pin at 60.683 ps of transition at TT against 60 ps.

The RTL was frozen at e168404, and the changes since then are listed with
their reasons in `doc/plan.rst` (RTL freeze). The clock tree's budget and how
the flow holds it are in `doc/plan.rst` (Clock tree).

## Targets and results

| target | specification | result (run 016) |
|---|---|---|
| core clock | 937.5 ps, setup at SS, 0.63 V, 100 C | func SS setup WNS +17.7 ps closed, +12.1 ps recovered (sign-off, extracted) |
| hold | at SS and FF | WNS +10.3 ps closed, +10.2 ps recovered, at FF in both modes |
| register clock | 1,875 ps, divided, synchronous | timed with `clk` in func, no exception; port registers 62.0 ps off their mean at SS (limit 93.75) |
| scan shift mode | 100 MHz | setup +1,434.5 ps at SS, hold +10.3 ps at FF |
| uncertainty, derates | 28 / 8 ps, 5% OCV | in both SDCs; sign-off `sdc` passes |
| port budgets | load 470 ps, output 375 ps, AXI and irq 845 ps | in the SDCs from the mean clock arrival; port registers at most 29.8 ps off the mean of `clk` at SS (limit 46.9) |
| insertion delay | at most 350 ps, 420 ps divided | 337.6 ps `clk`, 324.5 ps `reg_clk` at SS, extracted (`make insertion`); the tree's own budget of 330 ps for `clk` is missed by 7.6 ps |
| clock-pin transition | at most 60 ps at TT (sign-off) | 37.311 ps at sign-off's 5,548 pins; 36.9 ps at TT and 51.5 ps at SS over all 5,593 clock pins, gates and SRAMs included (`make clock-report`) |
| pin transition | Liberty's 320 ps | 0 pins over at every corner; scan enable worst 103.5 ps at SS after the tree |
| full scan | eight chains | 5,541 flops in chains of 692 and 693, 3 lockup latches; `make scan-sim` shifts all eight on the final and the recovered netlist |
| clock gating | gated banks, operands, lanes, requantizers, loader, bias and scale | 37 ICGx8DC cells |
| SLVT share | at most 35% of instances | 1.2% closed, 1.0% recovered (`make vt-mix`) |
| RVT share | at least 30% after recovery | 8.4% closed, 77.4% recovered |
| leakage recovery | TT, 25 C, before and after, same database | standard cells 56.1 to 33.0 uW; SRAMs 1,031 uW, estimate (`runs/leakage.rst`); sign-off's goal figure 35.6 uW (at most 38 uW) |
| floorplan | about 1.3:1 at 54% starting utilization | core 194.886 x 149.850 um (1.301:1), die 199.206 x 154.170 um = 30,712 um2 (goal at most 30,712); 58.3% of the core in cells and macros |
| pin sides | load west, output east, AXI, irq and clock north | 0 of 385 ports off their side (`make check`) |
| routing layers | signals M1 to M7, power M8 and M9 | signals up to M7, supply pins on M8 and M9; 0 router violations |
| static IR drop | within 3% per rail | 1.27% VDD, 1.05% VSS (estimate: SRAM power from the specification) |
| DRC, LVS | the flow's KLayout deck, metal traced to every pin | both pass |
| power | workload at the core clock | 84.9 mW at TT (estimate: SRAMs from their typical views) |
| size | about 48,000 cells (estimate) | 43,187 synthesized at COLUMNS = 2, 48,036 placed |
| throughput | tile_rate at most 1.06 | 1.0012 (67,503 cycles, 4,214 neighbours, 448 voxels) |
| function | bit-exact against the reference model | 12 bench runs pass on the RTL, the synthesized and the final netlist; coverage 100% of 1,041 lines and 420 branches; mutants pass; equivalence and rtl pass |
| hand-off views | GDS, LEF, Liberty SS and FF, scan netlist, SPEF, stand-alone SDC | `make views` on the recovered database; `make views-check` passes |

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates. `runs/signoff.csv` holds the recorded figures of
both configurations.

## Open items

- **Insertion budget.** `clk` reaches its latest register in 337.6 ps at SS,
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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the integration guide (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `lahore_sce.sv` is the top |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | test tiles and expected rows (`cases/`, generated by `model/make_cases.py`), the scan model, and the checks of the views and the recovery against bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and our own layout checks |
| `eco/` | the leakage recovery, an ECO on the closed database |
| `signoff/` | sign-off configurations of the closed and the recovered database, the locked limits and the list of open items |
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
| `make final`, `make gds` | the closed database, its DEF and netlists, and its GDS |
| `make leakage-recovery` | the leakage recovery ECO on the closed database (Vt swaps only), its GDS, and leakage and Vt mix before and after |
| `make signoff` | everything above as needed; our own checks and `signoff run` on the closed database (`signoff/lahore_sce.toml`), then on the recovered one (`signoff/lahore_sce_vt.toml`) |
| `make views`, `make views-check`, `make views-check-bad` | the hand-off views of the recovered database (GDS, LEF, Liberty at SS and FF, scan netlist and chains, SPEF, a stand-alone SDC for each mode and corner), their consistency check, and the check on views with one fault each |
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
