#!/bin/sh
# The views check on copies of good views with one fault each
# usage: bad_views.sh [--name NAME [--library-views LIBRARY]] VIEWS TOP SCAN_LIST CONSTRAINTS WORK [REFERENCE_LEF]
# Each case must fail with its own message. The good views may fail for other
# reasons, so the message and not the exit status alone is judged. Views
# renamed for a chip library are named NAME and have cases of their own.
name=
library=
while [ "${1#--}" != "$1" ]; do
  case $1 in
    --name) name=$2 ;;
    --library-views) library=$2 ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
  shift 2
done
views=$1
top=$2
scan_list=$3
constraints=$4
work=$5
reference=$6
view=${name:-$top}
check=$(dirname "$0")/check_views.py
status=0

for file in "$views/$view.lef" "$views/${view}_ss.lib" "$scan_list" ${reference:+"$reference"}; do
  test -s "$file" || { echo "missing: $file"; exit 1; }
done

# copy CASE: a folder of links to the good views and the scan list
copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/$1/"
  done
  ln -s "$(realpath "$scan_list")" "$work/$1/scan_chains.txt"
}

# gds_copy CASE OLD NEW: a case whose layout has cell OLD named NEW
gds_copy() {
  copy "$1"
  rm "$work/$1/$view.gds"
  python3 -c 'import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[3])
if cell is None:
    sys.exit(f"no cell {sys.argv[3]} in {sys.argv[1]}")
cell.name = sys.argv[4]
layout.write(sys.argv[2])' "$views/$view.gds" "$work/$1/$view.gds" "$2" "$3"
}

# expect CASE TEXT [REFERENCE]: the check fails on the case and names TEXT
expect() {
  if python3 "$check" --views "$work/$1" --top "$top" --scan-list "$work/$1/scan_chains.txt" \
      --constraints "$constraints" ${3:+--reference-lef "$3"} ${name:+--name "$name"} \
      ${library:+--library-views "$library"} > "$work/$1.txt" 2>&1; then
    echo "$1: the check passed"
    status=1
  elif line=$(grep -F -e "$2" "$work/$1.txt" | grep -e '^FAIL' | head -1) && [ -n "$line" ]; then
    echo "$1: seen to fail: $line"
  else
    echo "$1: the check failed without naming $2, see $work/$1.txt"
    status=1
  fi
}

# LEF without one pin
copy pin_removed
rm "$work/pin_removed/$view.lef"
sed '/^  PIN load_last$/,/^  END load_last$/d' "$views/$view.lef" > "$work/pin_removed/$view.lef"
expect pin_removed "missing from the LEF (1): load_last"

# LEF with one direction flipped
copy direction_flipped
rm "$work/direction_flipped/$view.lef"
sed '/^  PIN out_ready$/,/^  END out_ready$/s/DIRECTION INPUT/DIRECTION OUTPUT/' "$views/$view.lef" \
  > "$work/direction_flipped/$view.lef"
expect direction_flipped "another direction than the netlist (1): out_ready"

# LEF with a line that no statement matches
copy unparsed_line
rm "$work/unparsed_line/$view.lef"
sed '/^  PIN irq$/a\    DIRECTION SIDEWAYS SOON ;' "$views/$view.lef" > "$work/unparsed_line/$view.lef"
expect unparsed_line "cannot parse 'DIRECTION SIDEWAYS SOON ;'"

# Chain list with one chain a flop shorter than the layout
copy chain_length
rm "$work/chain_length/scan_chains.txt"
awk '$1 == 3 && $3 ~ /^scan_out/ {$2 -= 1; $4 -= 1} {print}' "$scan_list" > "$work/chain_length/scan_chains.txt"
length=$(awk '$1 == 3 && $3 ~ /^scan_out/ {print $2}' "$scan_list")
expect chain_length "chain 3: length $length and"

# Fast model with the slow corner's delays, as from a session with both corners
copy corners_mixed
rm "$work/corners_mixed/${view}_ff.lib"
cp "$views/${view}_ss.lib" "$work/corners_mixed/${view}_ff.lib"
expect corners_mixed "ff arcs no faster than ss"

# Slow model without the arcs of one register-side input, as when reg_clk had no port
copy register_arcs
rm "$work/register_arcs/${view}_ss.lib"
awk '/^ *pin\("axi_wvalid"\) \{$/ {pin = 1}
     pin && /^ *timing\(\) \{$/ {depth = 1; next}
     depth {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); next}
     pin && /^ *\}$/ {pin = 0}
     {print}' "$views/${view}_ss.lib" > "$work/register_arcs/${view}_ss.lib"
expect register_arcs "ss Liberty inputs without a setup arc (1): axi_wvalid"

# Netlist in which an input without arcs drives a cell
copy loaded_input
rm "$work/loaded_input/$view.v"
sed '0,/(axi_araddr\[2\])/s//(axi_araddr[0])/' "$views/$view.v" > "$work/loaded_input/$view.v"
if cmp -s "$views/$view.v" "$work/loaded_input/$view.v"; then
  echo "loaded_input: no cell input on axi_araddr[2] to move"
  status=1
else
  expect loaded_input "ss Liberty inputs without a setup arc (1): axi_araddr[0]"
fi

# Netlist without tie cells, so the tied outputs need arcs
copy tie_removed
rm "$work/tie_removed/$view.v"
sed 's/^ TIE\(HI\|LO\)x1_ASAP7_75t_[LRS]* / BUFx2_ASAP7_75t_L /' "$views/$view.v" > "$work/tie_removed/$view.v"
expect tie_removed "ss Liberty outputs without a clock-to-output arc (2): axi_bresp[0] axi_rresp[0]"

# Constraints that source another file
copy sdc_source
rm "$work/sdc_source/${view}_func_ss.sdc"
sed '1a\source lahore_sce_ports.tcl' "$views/${view}_func_ss.sdc" > "$work/sdc_source/${view}_func_ss.sdc"
expect sdc_source "${view}_func_ss.sdc:2: source line"

# Constraints as sign-off reads them, which need its helper
copy sdc_helper
rm "$work/sdc_helper/${view}_func_ff.sdc"
cp "$constraints/func.sdc" "$work/sdc_helper/${view}_func_ff.sdc"
expect sdc_helper "sign-off helper procedure: 'set register_side [at_mean_arrival reg_clk]'"

# Constraints that name a file of the sign-off installation
copy sdc_opt
rm "$work/sdc_opt/${view}_shift_ss.sdc"
sed '1a\# Port delays as from /opt/signoff/sdc.tcl' "$views/${view}_shift_ss.sdc" > "$work/sdc_opt/${view}_shift_ss.sdc"
expect sdc_opt "${view}_shift_ss.sdc:2: reference to /opt"

# A hold exception on the reset pins that the check does not know
copy sdc_false_path
rm "$work/sdc_false_path/${view}_shift_ss.sdc"
sed 's/^\(set_false_path -hold -from \[get_ports {rst_n reg_rst_n}\] -to \[all_registers\) -async_pins\]$/\1 -data_pins]/' \
  "$views/${view}_shift_ss.sdc" > "$work/sdc_false_path/${view}_shift_ss.sdc"
expect sdc_false_path "cannot parse 'set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [all_registers -dat"

# Constraints without the setup delay of load_ready
copy sdc_delay_removed
rm "$work/sdc_delay_removed/${view}_func_ff.sdc"
sed '/^set_output_delay -clock clk -max .* \[get_ports load_ready\]$/d' "$views/${view}_func_ff.sdc" \
  > "$work/sdc_delay_removed/${view}_func_ff.sdc"
expect sdc_delay_removed "${view}_func_ff.sdc: ports without delays that func.sdc sets (1): load_ready"

# Constraints that delay a port the netlist does not have
copy sdc_unknown_port
rm "$work/sdc_unknown_port/${view}_func_ss.sdc"
sed 's/\[get_ports out_ready\]$/[get_ports out_ready_n]/' "$views/${view}_func_ss.sdc" \
  > "$work/sdc_unknown_port/${view}_func_ss.sdc"
expect sdc_unknown_port "${view}_func_ss.sdc names ports that the netlist does not have (1): out_ready_n"

# Constraints without the late cell derate
copy sdc_derate_removed
rm "$work/sdc_derate_removed/${view}_shift_ff.sdc"
sed '/^set_timing_derate -late 1.05 -cell_delay$/d' "$views/${view}_shift_ff.sdc" > "$work/sdc_derate_removed/${view}_shift_ff.sdc"
expect sdc_derate_removed "${view}_shift_ff.sdc: statements other than port delays differ from shift.sdc, first 'set_timing_derate -early 0.95 -net_delay' against 'set_timing_derate -late 1.05 -cell_delay'"

# Liberty of one corner missing
copy missing_file
rm "$work/missing_file/${view}_ff.lib"
expect missing_file "missing or empty: $work/missing_file/${view}_ff.lib"

# Against a released LEF
# The good views may fail for other reasons here too, so the self case passes
# when no FAIL line names the reference and the comparison was reported.
if [ -n "$reference" ]; then
  copy reference_self
  cp "$views/$view.lef" "$work/reference_self/reference.lef"
  python3 "$check" --views "$work/reference_self" --top "$top" --scan-list "$work/reference_self/scan_chains.txt" \
    --constraints "$constraints" --reference-lef "$work/reference_self/reference.lef" ${name:+--name "$name"} \
    ${library:+--library-views "$library"} > "$work/reference_self.txt" 2>&1
  if line=$(grep -e '^FAIL' "$work/reference_self.txt" | grep -F -e 'reference' | head -1) && [ -n "$line" ]; then
    echo "reference_self: the check named a reference fault: $line"
    status=1
  elif ! grep -q -e '^reference LEF ' "$work/reference_self.txt"; then
    echo "reference_self: the check reported no comparison with the reference, see $work/reference_self.txt"
    status=1
  else
    echo "reference_self: no reference fault, as it must"
  fi

  # One signal pin moved along its edge
  copy reference_shifted
  awk '/^  PIN irq$/ {pin = 1}
       pin && $1 == "RECT" {printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 0.1, $3, $4 + 0.1, $5; next}
       /^  END irq$/ {pin = 0}
       {print}' "$reference" > "$work/reference_shifted/reference.lef"
  if cmp -s "$reference" "$work/reference_shifted/reference.lef"; then
    echo "reference_shifted: no shape of irq to move"
    status=1
  else
    expect reference_shifted "shapes differ from the reference (1): irq" "$work/reference_shifted/reference.lef"
  fi

  # Outline one micron wider
  copy reference_size
  awk '$1 == "SIZE" {printf "  SIZE %.3f BY %s ;\n", $2 + 1, $4; next} {print}' "$reference" \
    > "$work/reference_size/reference.lef"
  expect reference_size "size differs from the reference" "$work/reference_size/reference.lef"

  # One pin fewer
  copy reference_pin_removed
  sed '/^  PIN load_last$/,/^  END load_last$/d' "$reference" > "$work/reference_pin_removed/reference.lef"
  expect reference_pin_removed "not in the reference (1): load_last" "$work/reference_pin_removed/reference.lef"
fi

# Names in a chip library
if [ -n "$name" ]; then
  # LEF still under the release's name
  copy lef_macro
  rm "$work/lef_macro/$view.lef"
  sed -e "s/^MACRO $name\$/MACRO $top/" -e "s/^  FOREIGN $name /  FOREIGN $top /" -e "s/^END $name\$/END $top/" \
    "$views/$view.lef" > "$work/lef_macro/$view.lef"
  expect lef_macro "$view.lef names the macro otherwise than $name: MACRO $top, FOREIGN $top, END $top"

  # Slow model whose cell keeps the release's name
  copy liberty_cell
  rm "$work/liberty_cell/${view}_ss.lib"
  sed "s/^  cell (\"$name\") {\$/  cell (\"$top\") {/" "$views/${view}_ss.lib" > "$work/liberty_cell/${view}_ss.lib"
  expect liberty_cell "${view}_ss.lib names the macro otherwise than $name: cell $top"

  # Fast model whose library keeps the release's name
  copy liberty_library
  rm "$work/liberty_library/${view}_ff.lib"
  sed "s/^library (${name}_ff) {\$/library (${top}_ff) {/" "$views/${view}_ff.lib" > "$work/liberty_library/${view}_ff.lib"
  expect liberty_library "${view}_ff.lib names the macro otherwise than $name: library ${top}_ff"

  # Netlist module under the release's name
  copy netlist_module
  rm "$work/netlist_module/$view.v"
  sed "s/^module $name (/module $top (/" "$views/$view.v" > "$work/netlist_module/$view.v"
  expect netlist_module "$view.v defines module $name 0 times"

  # Slow parasitics of the release's design
  copy spef_design
  rm "$work/spef_design/${view}_ss.spef"
  sed "s/^\*DESIGN \"$name\"\$/*DESIGN \"$top\"/" "$views/${view}_ss.spef" > "$work/spef_design/${view}_ss.spef"
  expect spef_design "${view}_ss.spef names the macro otherwise than $name: DESIGN $top"

  # Chain definitions of the release
  copy chains_header
  rm "$work/chains_header/${view}_chains.txt"
  sed "1s/^# $name scan chains /# $top scan chains /" "$views/${view}_chains.txt" > "$work/chains_header/${view}_chains.txt"
  expect chains_header "${view}_chains.txt names the macro otherwise than $name: scan chains $top"

  # Layout with the release's top
  if gds_copy gds_top "$name" "$top"; then
    expect gds_top "GDS top cells ['$top'], expected only $name"
  else
    echo "gds_top: the layout could not be copied"
    status=1
  fi

  # Layout with a via cell that lacks the prefix, one that the release's
  # layout does not have
  via=$(python3 -c 'import sys, klayout.db as db
def cells(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}
release = cells(sys.argv[3]) if len(sys.argv) > 3 else set()
prefix = sys.argv[2] + "_"
print(min(name for name in cells(sys.argv[1]) if name.startswith(prefix + "VIA_") and name[len(prefix):] not in release))' \
    "$views/$view.gds" "$name" ${library:+"$library/$top.gds"})
  if [ -n "$via" ] && gds_copy gds_prefix "$via" "${via#${name}_}"; then
    expect gds_prefix "GDS cells neither kit nor SRAM cells of the netlist nor named ${name}_* (1): ${via#${name}_}"
  else
    echo "gds_prefix: no via cell to rename"
    status=1
  fi
fi

if [ -n "$library" ]; then
  # Netlist that defines the release's top as well
  copy netlist_twice
  rm "$work/netlist_twice/$view.v"
  { cat "$views/$view.v"; printf 'module %s ();\nendmodule\n' "$top"; } > "$work/netlist_twice/$view.v"
  expect netlist_twice "modules defined twice in a chip netlist with $library/$top.v (1): $top"

  # Layout with the M1 to M2 via cell under the release's name for it
  if gds_copy gds_shared "${name}_VIA_VIA12" VIA_VIA12; then
    expect gds_shared "GDS cells that $library/$top.gds has as well, other than kit and SRAM cells (1): VIA_VIA12"
  else
    echo "gds_shared: no via cell ${name}_VIA_VIA12 to rename"
    status=1
  fi

  # Models with a hold arc on rst_n, which the release's models do not have
  copy arcs_added
  for corner in ss ff; do
    rm "$work/arcs_added/${view}_$corner.lib"
    awk '/^ *pin\("rst_n"\) \{$/ {pin = 1}
         pin && /^ *timing\(\) \{$/ {group = $0 "\n"; depth = 1; next}
         depth {group = group $0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}")
                if (!depth) {printf "%s", group; sub(/setup_rising/, "hold_rising", group); printf "%s", group; pin = 0}
                next}
         pin && /^ *\}$/ {pin = 0}
         {print}' "$views/${view}_$corner.lib" > "$work/arcs_added/${view}_$corner.lib"
  done
  expect arcs_added "ss Liberty pins whose arcs differ from ${top}_ss.lib (1): rst_n"
fi

exit $status
