#!/bin/sh
# Gate simulation of a chip top that holds release 1.3's macro and the derivative
# usage: chip_library.sh RELEASE_NETLIST NETLIST WORK LIBERTY...
# The kit cells are modelled from the Liberty views, the clock gates and the
# lockup latches by hand, and the SRAM macros by the bench's models. Icarus
# refuses a module that is defined twice, and the verdict names it.
release=$1
netlist=$2
work=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)

rm -rf "$work"
mkdir -p "$work"

# verdict TEXT: the last word of the check, kept beside its logs
verdict() {
  echo "$1" >> "$work/verdict.txt"
  echo "$1"
}

for file in "$release" "$netlist" "$@"; do
  test -s "$file" || { verdict "chip library: FAIL, missing $file"; exit 1; }
done

# Kit cell models for the cells of both netlists
macros=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root"/tb/macros/*.v)
cat "$release" "$netlist" > "$work/netlists.v"
if ! python3 "$root/tests/scan/cell_models.py" "$work/netlists.v" "$work/cells.v" "$@" \
    --skip ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_L DLLx1_ASAP7_75t_R $macros > "$work/cells.log" 2>&1; then
  cat "$work/cells.log"
  verdict "chip library: FAIL, no cell models"
  exit 1
fi
rm "$work/netlists.v"

# Chip netlist
if ! iverilog -g2012 -s chip_library_tb -o "$work/chip.vvp" "$root/tb/lahore_sce_tb_pkg.sv" \
    "$root/tests/views/chip_library_tb.sv" "$work/cells.v" "$root/tests/scan/clock_gate.v" \
    "$root/tests/scan/lockup_latch.v" "$root"/tb/macros/*.v "$release" "$netlist" > "$work/compile.log" 2>&1; then
  twice=$(sed -n 's/.*error: Module \(.*\) was already declared here.*/\1/p' "$work/compile.log" | sort -u)
  for module in $twice; do
    verdict "chip library: module $module is defined twice"
  done
  grep -m 10 error "$work/compile.log"
  verdict "chip library: FAIL, the chip netlist does not compile, see $work/compile.log"
  exit 1
fi

# Reset of both macros
vvp -n "$work/chip.vvp" > "$work/run.log" 2>&1
tail -12 "$work/run.log"
if ! grep -q -x 'chip library: PASS' "$work/run.log"; then
  verdict "chip library: FAIL, see $work/run.log"
  exit 1
fi
verdict "chip library: PASS, $(basename "$release") and $(basename "$netlist") in one chip netlist"
