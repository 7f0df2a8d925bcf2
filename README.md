# Lahore-SCE

Lahore-SCE is the submanifold sparse 3-D convolution engine of an automotive
lidar perception accelerator, built as one flat ASAP7 hard macro at 937.5 ps
(1.067 GHz). For each occupied voxel of a 32-voxel tile it looks up the 26
neighbours in an octree of occupancy bytes, multiplies every occupied
neighbour's 16 INT8 input channels by that offset's 16 x 16 weights, sums
exactly, and requantizes the 16 sums into one INT8 output row. Two descent
lanes feed one sequencer that drives a multiplier array of 8 inputs by 2
output channels, with eight SRAM macros for occupancy, features and weights.

![Floorplan of run 012: SRAM macros by instance (brown), standard-cell rows (blue) and pins (red)](runs/img/012-plan.png)

**Release 1.0** is commit ab3cdbd. Run 012 (flow of commit 7eb9f9a, GDS rule
and recovery scripts of commit 8649d1e, the same scripts as the release) takes
the RTL to a routed, timing-closed database and to the recovered database of
the leakage-recovery ECO. `make signoff` judged both, and `signoff run
--release` on both configurations failed on the same clocks item, since a
release allows nothing open.

The block is **not signed off**. Both verdicts are SIGNOFF OPEN: every check
of both configurations passes except `clocks`, where one clock pin has
60.683 ps of transition at TT against the 60 ps limit, in both modes. The
item stands in `signoff/pending` with its cause, and the hand-off views carry
the same clock tree. The RTL was frozen at e168404, and the changes since then
are listed with their reasons in `doc/plan.rst` (RTL freeze).

## Targets and results

| target | specification | result (run 012) |
|---|---|---|
| core clock | 937.5 ps, setup at SS, 0.63 V, 100 C | func SS setup WNS +10.9 ps closed and recovered (sign-off, extracted) |
| hold | at SS and FF | WNS +10.6 ps closed, +11.1 ps recovered, at FF in both modes |
| register clock | 1,875 ps, divided, synchronous | timed with `clk` in func, no exception; port registers 59.1 ps off their mean at SS (limit 93.75) |
| scan shift mode | 100 MHz | setup +4,678 ps, hold +10.6 ps |
| uncertainty, derates | 28 / 8 ps, 5% OCV | in both SDCs; sign-off `sdc` passes |
| port budgets | load 470 ps, output 375 ps, AXI and irq 845 ps | in the SDCs from the mean clock arrival; port registers at most 40.1 ps off the mean of `clk` at SS (limit 46.9) |
| insertion delay | at most 350 ps, 420 ps divided | 347.5 ps `clk`, 333.9 ps `reg_clk` at SS, extracted (`make insertion`) |
| clock-pin transition | at most 60 ps at TT (sign-off) | **60.683 ps on one pin, open** |
| pin transition | Liberty's 320 ps | 0 pins over at every corner; scan enable worst 103 ps at SS after the tree |
| full scan | eight chains | 5,541 flops in chains of 692 and 693, 3 lockup latches; `make scan-sim` shifts all eight on the final and the recovered netlist |
| clock gating | gated banks, operands, lanes, requantizers, loader, bias and scale | 37 ICGx8DC cells |
| SLVT share | at most 35% of instances | 0.9% closed, 0.9% recovered (`make vt-mix`) |
| RVT share | at least 30% after recovery | 9.8% closed, 70.7% recovered |
| leakage recovery | TT, 25 C, before and after, same database | standard cells 54.4 to 33.7 uW; SRAMs 1,031 uW, estimate (`runs/leakage.rst`) |
| floorplan | about 1.3:1 at 54% starting utilization | core 194.886 x 149.850 um (1.301:1), die 199.206 x 154.170 um = 30,712 um2 (goal at most 33,882); 58.1% of the core in cells and macros |
| pin sides | load west, output east, AXI, irq and clock north | 0 of 385 ports off their side (`make check`) |
| routing layers | signals M1 to M7, power M8 and M9 | signals up to M7, supply pins on M8 and M9; 0 router violations |
| static IR drop | within 3% per rail | 1.27% VDD, 1.05% VSS (estimate: SRAM power from the specification) |
| DRC, LVS | the flow's KLayout deck, metal traced to every pin | both pass |
| power | workload at the core clock | 84.9 mW at TT (estimate: SRAMs from their typical views) |
| size | about 48,000 cells (estimate) | 43,187 synthesized at COLUMNS = 2 |
| throughput | tile_rate at most 1.06 | 1.0012 (67,503 cycles, 4,214 neighbours, 448 voxels) |
| function | bit-exact against the reference model | 12 bench runs pass on the RTL, the synthesized and the final netlist; coverage 100% of 1,041 lines and 420 branches; mutants 30 of 30 and 19 of 20 control mutants caught; equivalence and rtl pass |
| hand-off views | GDS, LEF, Liberty SS and FF, scan netlist, SPEF, SDC | `make views` on the recovered database; `make views-check` passes |

Timing, IR-drop and power figures rest on the SRAMs' abstract, typical-only
views and are estimates. `runs/signoff.csv` holds the recorded figures of
both configurations.

## Open items

- **Clock-pin transition at TT.** One register, `u_array/column_sum[0][11]`,
  sees 60.683 ps against 60 ps, because its leaf buffer also drove
  `u_wgt1`'s clock pin over 33.4 um. Three fixes of the tree (runs 011, 012
  and 013) each cleared the pin before and left another over. In run 013 a
  gated leaf reached 63.4 ps on 11 pins, and its wire, not its driver, sets
  it, so run 012's tree is kept. The leaves need a margin of their own, by a
  smaller cluster diameter in the gated trees or by splitting a leaf whose
  estimated transition is high.
- **Hand-off views.** `make views` writes the GDS, LEF, Liberty at SS and FF,
  the scan netlist with its chains, SPEF and SDC from the recovered database,
  and `make views-check` passes on them (run 012). The register interface's
  arcs are related to `clk`, so the chip must add the two-cycle exceptions
  given in `doc/integration.rst`. The Liberty models rest on the SRAMs'
  typical-only views.
- Margins that are thin but met: insertion of `clk` is 2.5 ps under 350 ps,
  and the loader's gated registers are 40.1 ps late on the mean against
  46.9 ps. Both come from the loader's gated tree.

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
| `make views`, `make views-check` | the hand-off views of the recovered database (GDS, LEF, Liberty at SS and FF, scan netlist and chains, SPEF, SDC) and their consistency check |
| `make vt-mix`, `make utilization`, `make insertion INSERTION_STAGE=final` | our own layout checks: Vt shares, utilization by region, insertion delay at SS |
| `make scan-sim`, `make reset-sim` | shift through every scan chain of the placed (or, with `SCAN_DB`, final) netlist; four-state RTL simulation through both minimum resets |
| `make picture-plan`, `make picture-final` | the floorplan picture above, and a picture of the GDS |
| `make leakage-report RUN=NNN` | writes `runs/leakage.rst` from the recovered folder |
| `python3 model/make_cases.py` | writes `tests/cases/` again (the files are generated, do not edit them) |

Each stage saves a database under `build/` and reruns only when the content of
its inputs or settings changed. `make signoff BUILD=DIR` builds and judges in
another folder.
