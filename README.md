# Lahore-SCE

Lahore-SCE is the submanifold sparse 3-D convolution engine of an automotive
lidar perception accelerator, built as one flat ASAP7 hard macro at 937.5 ps
(1.067 GHz). For each occupied voxel of a 32-voxel tile it looks up the 26
neighbours in an octree of occupancy bytes, multiplies every occupied
neighbour's 16 INT8 input channels by that offset's 16 x 16 weights, sums
exactly, and requantizes the 16 sums into one INT8 output row. Two descent
lanes feed one sequencer that drives a multiplier array of 8 inputs by 4
output channels, with eight SRAM macros for occupancy, features and weights.

![Signal layers M2 to M7 of the final GDS, run 008](runs/img/008-final.png)

The design is **not signed off**. Run 008 (commit 192de51) takes it from RTL to
a routed GDS, and `make signoff` ran to a verdict on it. Every check passes
but four, which stand in `signoff/pending` with their figures: setup at SS
(-33.4 ps on four load-port paths), the scan enable slew, one clock pin 1.7 ps
over its transition limit, and the register pairing of the rtl check. The RTL is frozen at
e168404 (see `doc/plan.rst`, RTL freeze).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| core clock | 937.5 ps at SS, 0.63 V, 100 C | sign-off func SS setup WNS -33.4 ps, 4 of 13,860 endpoints, all from the load port, TNS -89 ps (open) | run 008, 192de51 |
| register clock | 1,875 ps, divided, synchronous | timed with clk in func, no exception | run 008, 192de51 |
| hold | SS, TT and FF, both modes | met at every corner in both modes | run 008, 192de51 |
| scan shift mode | 10 ns | setup and hold met at every corner | run 008, 192de51 |
| uncertainty, derates | 28 / 8 ps, 5% OCV, 10% on SRAMs | in both SDCs; sign-off sdc passes | run 008, 192de51 |
| port budgets | 470 / 375 / 845 ps from the mean clock arrival | in the SDCs, `at_mean_arrival`; port registers within 5% of the period (sign-off clocks) | run 008, 192de51 |
| insertion delay | at most 350 ps clk, 420 ps reg_clk | 313.2 ps clk (mean 265.7), 362.4 ps reg_clk (mean 339.8) at SS, extracted | run 008, 192de51 |
| clock-pin transition | at most 60 ps at TT (sign-off) | 61.7 ps on one pin, `u_array/g_column[0].product[0][40]` (open) | run 008, 192de51 |
| pin transition | Liberty's 320 ps | 586 scan enable pins up to 537 ps at SS (open) | run 008, 192de51 |
| full scan | eight chains | eight chains of 772 and 773 flops; `make scan-sim` shifts all eight in the final netlist | run 008, 192de51 |
| clock gating | gated banks, operands, lanes, requantizers, loader, bias and scale | 39 ICGx8DC cells | run 008, 192de51 |
| SLVT share | at most 35% of instances | 1.3% (`make vt-mix`) | run 008, 192de51 |
| RVT share | at least 30% after leakage recovery | 43.5% (`make vt-mix`) | run 008, 192de51 |
| leakage recovery | TT leakage before and after | standard cells 69.7 to 49.0 uW; SRAMs 1.03 mW (typical views) | runs 006 and 007 (one recovery), 3941b09 |
| floorplan | about 1.3:1 at 54% | core 204.8 x 157.7 um (1.299:1), die 209.1 x 162.0 um; 58.0% of the core in cells and macros (`make utilization`) | run 008, 192de51 |
| pin sides | load west, out east, AXI, irq and clock north | all 385 ports on their side | run 002, db524a1 |
| routing layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7, clocks M4 to M7, supply pins on M9; no router violation | run 008, 192de51 |
| DRC, LVS | the flow's KLayout deck, metal traced to every pin | both pass (DRC on 72 of 357 windows) | run 008, 192de51 |
| static IR drop | within 3% per rail | passes (run 005, before the M7 straps: 4.03% VDD, 3.22% VSS) | run 008, 192de51 |
| power | workload at the core clock | 89.3 mW at TT (estimate: SRAMs from their typical views and the specification's figures) | run 008, 192de51 |
| size | about 48,000 cells (estimate) | 56,679 synthesized at COLUMNS = 4 | run 008, 192de51 |
| throughput | tile_rate at most 1.06 | 1.0025 (33,795 cycles, 4,214 neighbours, 448 voxels) | bench workload, b4698a6 |
| function | bit-exact against the reference model | twelve bench runs pass on the RTL, the synthesized and the final netlist; coverage 100% of lines, 99.5% of branches; mutants pass | run 008, 192de51 |

Timing and power figures rest on the SRAMs' abstract, typical-only views and
are estimates.

## Open items

- Setup at SS misses by 33.4 ps on four paths from `load_last` and
  `load_valid` into `u_loader`. Their input side carries hold buffers that the
  shift repair added, because shift times every input from 0 ns, and no Vt
  swap recovers them. The full ECO lost up to 60 ps when every net was routed
  again, so the last repair is by Vt swaps alone (run 008).
- The scan enable tree keeps 586 SE pins over Liberty's 320 ps transition at
  SS, although the shift ECO session repairs design rules on extracted
  parasitics. The cause is not found yet.
- One clock pin is 1.7 ps over the 60 ps transition limit at TT.
- The rtl check pairs 167 registers wrongly and finds no partner for 102,
  because synthesis names the flops of the unpacked `product` array in
  `lahore_array` differently from the RTL. The synthesized and final
  netlists are equivalent (equiv passes). A packed array in the RTL or a
  renaming in synthesis would remove it, and is the first change after the
  RTL freeze, with this check as its reason.
- `runs/` holds the cause and fix of each run; `signoff/pending` holds each
  open check with its figure.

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
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures of the recorded sign-off run |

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
| `make recovery`, `make eco`, `make vt-eco` | LVT to RVT swaps by setup slack, the timing ECO on extracted parasitics (shift, then func) with routing again, and a last setup ECO by Vt swaps alone on the routed result |
| `make final`, `make gds` | final database, DEF and netlists, and the GDS streamed with the platform's layer map |
| `make signoff` | everything above as needed, our own layout checks, then `signoff run` on the final database and GDS |
| `make vt-mix`, `make utilization`, `make insertion INSERTION_STAGE=final` | our own layout checks: Vt shares, utilization by region, insertion delay and clock-pin transition at SS |
| `make scan-sim`, `make reset-sim` | shift through every scan chain of the placed (or, with `SCAN_DB`, final) netlist; four-state RTL simulation through both minimum resets |
| `make picture`, `make picture-final` | layout pictures of the placed database and of the GDS |
| `python3 model/make_cases.py` | writes `tests/cases/` again (the files are generated, do not edit them) |

Each stage saves a database under `build/` and reruns only when the content of
its inputs or settings changed. `make signoff BUILD=DIR` builds and judges in
another folder.
