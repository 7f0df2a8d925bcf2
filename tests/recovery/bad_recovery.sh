#!/bin/sh
# The recovery check, the leakage sum and the record on bad inputs
# usage: bad_recovery.sh CLOSED RECOVERED WORK
# Each case must fail with its own message, so the message and not the exit
# status alone is judged. The cases reuse the baseline and reports of the last
# make leakage-recovery.
closed=$1
recovered=$2
work=$3
openroad="openroad -exit -no_init -no_splash"
status=0

for file in "$closed" "$recovered/baseline_func.txt" "$recovered/baseline_func.txt.summary" "$recovered/plan_swaps.txt" \
    "$recovered/reports/leakage_after.txt" "$recovered/reports/recovery_timing_func.txt"; do
  test -s "$file" || { echo "missing: $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# expect CASE TEXT COMMAND...: the command fails and its output names TEXT
expect() {
  case=$1
  text=$2
  shift 2
  if "$@" > "$work/$case.txt" 2>&1; then
    echo "$case: the check passed"
    status=1
  elif line=$(grep -F -e "$text" "$work/$case.txt" | head -1) && [ -n "$line" ]; then
    echo "$case: seen to fail: $line"
  else
    echo "$case: the check failed without naming $text, see $work/$case.txt"
    status=1
  fi
}

# reports CASE: a copy of the recovered folder's reports and swap counts
reports() {
  mkdir -p "$work/$1/reports"
  cp "$recovered"/reports/*.txt "$work/$1/reports/"
  cp "$recovered/plan_swaps.txt" "$work/$1/"
}

# Worst func setup path put to RVT
# Its endpoint must be named as under its floor.
BUILD=$work CRITICAL_DB=$closed CRITICAL_BASELINE=$recovered/baseline_func.txt CRITICAL_SWAPS=$work/critical.txt \
  $openroad -log "$work/critical_swaps.log" "$(dirname "$0")/critical_swaps.tcl" > /dev/null \
  || { echo "no critical swaps, see $work/critical_swaps.log"; exit 1; }
BUILD=$work VT_ECO_SOURCE=$closed VT_ECO_SWAPS=$work/critical.txt VT_ECO_TARGET=$work/critical.odb \
  $openroad -log "$work/critical_apply.log" flow/vt_apply.tcl > /dev/null \
  || { echo "the critical swaps were not applied, see $work/critical_apply.log"; exit 1; }
mkdir -p "$work/critical"
expect critical_path "$(cat "$work/critical.txt.endpoint")" \
  env BUILD="$work/critical" MODE=func RECOVERY_TARGET="$work/critical.odb" RECOVERY_PLAN="$work/critical.txt" \
  RECOVERY_BASELINE="$recovered/baseline_func.txt" RECOVERY_KEEP="$work/critical/keep.txt" \
  $openroad -log "$work/critical/check.log" eco/recovery_check.tcl

# Leakage without the views of two SRAM kinds
mkdir -p "$work/sram_views"
expect sram_views "has no Liberty view" \
  env MACROS=fakeram_256x64 BUILD="$work/sram_views" LEAKAGE_DB="$closed" LEAKAGE_REPORT="$work/sram_views/leakage.txt" \
  $openroad -log "$work/sram_views/leakage.log" eco/leakage.tcl

# Record without the SRAM row
reports sram_row
grep -v '^SRAM (estimate)' "$recovered/reports/leakage_after.txt" > "$work/sram_row/reports/leakage_after.txt"
expect sram_row "holds 5 of the 6 leakage rows" tclsh eco/leakage_report.tcl "$work/sram_row" 011 test "$work/sram_row.rst"

# Record from a check that failed
reports failed_check
sed 's/^\(endpoints under their floor.*: \)0$/\11/' "$recovered/reports/recovery_timing_func.txt" \
  > "$work/failed_check/reports/recovery_timing_func.txt"
expect failed_check "recovery_timing_func.txt counts 1 endpoints or pins under their floor" \
  tclsh eco/leakage_report.tcl "$work/failed_check" 011 test "$work/failed_check.rst"

# Record without the shift timing
reports shift_missing
rm "$work/shift_missing/reports/recovery_timing_shift.txt"
expect shift_missing "recovery_timing_shift.txt does not exist" \
  tclsh eco/leakage_report.tcl "$work/shift_missing" 011 test "$work/shift_missing.rst"

exit $status
