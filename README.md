# Lahore-SCE

Lahore-SCE is the submanifold sparse 3-D convolution engine of an automotive
lidar perception accelerator, built as one flat ASAP7 hard macro at 937.5 ps
(1.067 GHz). For each occupied voxel of a 32-voxel tile it looks up the 26
neighbours in an octree of occupancy bytes, multiplies every occupied
neighbour's 16 INT8 input channels by that offset's 16 x 16 weights, sums
exactly, and requantizes the 16 sums into one INT8 output row. Two descent
lanes feed one sequencer that drives a multiplier array of 8 inputs by 4
output channels, with eight SRAM macros for occupancy, features and weights.

![Placed layout, run 002](runs/img/002-placement.png)

The design is **not signed off**. It has been taken through placement and a
clock tree, which still misses its insertion budget; closing the tree, routing and
sign-off of the layout are the next stages.

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| core clock | 937.5 ps at SS, 0.63 V, 100 C | placed func WNS +0.7 ps, TNS 0 (ideal clocks, estimate) | run 002, db524a1 |
| register clock | 1,875 ps, divided, synchronous | timed with clk in func, no exception | run 002, db524a1 |
| hold | SS and FF | placed WNS +29.4 ps (SS), +4.9 ps (FF) | run 002, db524a1 |
| scan shift mode | 10 ns | placed WNS +1,452 ps, hold +4.9 ps | run 002, db524a1 |
| uncertainty, derates | 28 / 8 ps, 5% OCV, 10% on SRAMs | in both SDCs; `signoff --early` sdc passes | run 002, db524a1 |
| port budgets | 470 / 375 / 845 ps from the mean clock arrival | in the SDCs, `at_mean_arrival`; not yet judged on a clock tree | db524a1 |
| insertion delay | at most 350 ps clk, 420 ps reg_clk | 405.4 ps clk (mean 320.6), 443.0 ps reg_clk (mean 419.8) at SS, over budget | run 004, f242dd5 |
| timing after the clock tree | met at SS and FF | func SS WNS -12.7 ps, FF hold -36.1 ps; shift met (estimate, not routed) | run 004, f242dd5 |
| full scan | eight chains | eight chains of 772 and 773 flops, one clock-branch change | run 002, db524a1 |
| clock gating | gated banks, operands, lanes, requantizers, loader, bias and scale | 39 ICG cells | run 002, db524a1 |
| SLVT share | at most 35% of instances | 0.5% | run 002, db524a1 |
| RVT share | at least 30% after leakage recovery | 2.6% before recovery; recovery not run | run 002, db524a1 |
| floorplan | about 1.3:1 at 54% | core 204.8 x 157.7 um (1.299:1), 54.0% at floorplan, 57% placed | run 002, db524a1 |
| pin sides | load west, out east, AXI, irq and clock north | all 385 ports on their side | run 002, db524a1 |
| routing layers | signals M1 to M7, supplies M8 and M9 | set in the flow, supply pins on M8 and M9; not routed yet | run 002, db524a1 |
| static IR drop | within 3% per rail | not measured | |
| size | about 48,000 cells (estimate) | 56,687 synthesized at COLUMNS = 4 | run 002, db524a1 |
| throughput | tile_rate at most 1.06 | 1.0025 (33,795 cycles, 4,214 neighbours, 448 voxels) | bench workload, b4698a6 |
| function | bit-exact against the reference model | twelve bench runs pass; coverage and mutant checks pass (29 of 30, 19 of 20) | b4698a6 |
| leakage recovery | TT leakage before and after | not run | |

Figures from placement rest on the SRAMs' abstract, typical-only views and are
estimates.

## Open items

Every sign-off check that needs the final netlist, the routed database or the
GDS stands in `signoff/pending`, since the layout ends at placement. The RVT
share is the other open target: synthesis maps in LVT, and the RVT floor of
30% is reached by the leakage recovery on the routed database. The records
in `runs/` give the cause and fix of each run.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `lahore_sce.sv` is the top |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | test tiles and expected rows written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which judges every result. Only its `SIGNOFF PASS` counts
as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, `signoff run --only lock,design,bench,coverage,mutants` (coverage at least 90% of lines and branches), the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, placement with scan and timing repair |
| `make cts`, `make global_route`, `make route` | clock tree and its repair, global routing and repair, fill and detailed routing |
| `make recovery`, `make eco` | LVT to RVT swaps by setup slack, then the timing ECO on extracted parasitics (func, then shift) |
| `make final`, `make gds` | final database, DEF and netlists, and the GDS streamed with the platform's layer map |
| `make signoff` | everything above as needed, our own layout checks, then `signoff run` on the final database and GDS |
| `make vt-mix`, `make utilization`, `make insertion INSERTION_STAGE=final` | our own layout checks: Vt shares, utilization by region, insertion delay and clock-pin transition at SS |
| `make scan-sim`, `make reset-sim` | shift through every scan chain of the placed (or, with `SCAN_DB`, final) netlist; four-state RTL simulation through both minimum resets |
| `make picture`, `make picture-final` | layout pictures of the placed database and of the GDS |
| `python3 model/make_cases.py` | writes `tests/cases/` again (the files are generated, do not edit them) |

Each stage saves a database under `build/` and reruns only when the content of
its inputs or settings changed. `make signoff BUILD=DIR` builds and judges in
another folder.
