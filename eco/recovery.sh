#!/bin/sh
# Leakage recovery on the closed database, in rounds
# Each round chooses the swaps in one session per mode, applies them to the
# routed database in a fresh session and checks both modes in fresh sessions.
# An endpoint that the check finds under its floor keeps the swapped cells
# around it in the next round.
set -e
closed=$BUILD/final.odb
out=$BUILD/recovered
openroad="openroad -exit -no_init -no_splash"
mkdir -p $out
: > $out/keep.txt
export BUILD=$out RECOVERY_SOURCE=$closed RECOVERY_KEEP=$out/keep.txt

round=1
while [ $round -le $RECOVERY_ROUNDS ]; do
  echo "leakage recovery, round $round of at most $RECOVERY_ROUNDS"

  # Choice, func first, then shift on its plan
  MODE=func RECOVERY_PLAN_IN= RECOVERY_PLAN=$out/plan_func.txt RECOVERY_BASELINE=$out/baseline_func.txt \
    $openroad -log $out/recovery_func_$round.log eco/recovery.tcl
  MODE=shift RECOVERY_PLAN_IN=$out/plan_func.txt RECOVERY_PLAN=$out/plan.txt RECOVERY_BASELINE=$out/baseline_shift.txt \
    $openroad -log $out/recovery_shift_$round.log eco/recovery.tcl

  # Swaps on the routed database, written before any extraction
  VT_ECO_SOURCE=$closed VT_ECO_SWAPS=$out/plan.txt VT_ECO_TARGET=$out/swapped.odb \
    $openroad -log $out/apply_$round.log flow/vt_apply.tcl

  # Both modes at once, on half the threads each
  rm -f $out/reports/recovery_timing_func.txt $out/reports/recovery_timing_shift.txt
  kept=$(wc -l < $out/keep.txt)
  THREADS=$(((THREADS + 1) / 2)) MODE=func RECOVERY_TARGET=$out/swapped.odb RECOVERY_PLAN=$out/plan.txt \
    RECOVERY_BASELINE=$out/baseline_func.txt \
    $openroad -log $out/check_func_$round.log eco/recovery_check.tcl > /dev/null &
  func=$!
  shift_status=0
  THREADS=$(((THREADS + 1) / 2)) MODE=shift RECOVERY_TARGET=$out/swapped.odb RECOVERY_PLAN=$out/plan.txt \
    RECOVERY_BASELINE=$out/baseline_shift.txt \
    $openroad -log $out/check_shift_$round.log eco/recovery_check.tcl > /dev/null || shift_status=$?
  func_status=0
  wait $func || func_status=$?
  for mode in func shift; do
    if [ ! -f $out/reports/recovery_timing_$mode.txt ]; then
      echo "the $mode check of round $round did not finish, see $out/check_${mode}_$round.log"
      exit 1
    fi
    cat $out/reports/recovery_timing_$mode.txt
  done
  if [ $func_status -eq 0 ] && [ $shift_status -eq 0 ]; then
    echo "leakage recovery met every floor in round $round"
    exit 0
  fi
  if [ $(wc -l < $out/keep.txt) -eq $kept ]; then
    echo "round $round missed a floor with no swapped cell around the endpoint, so another round cannot help"
    break
  fi
  round=$((round + 1))
done
echo "leakage recovery left endpoints under their floor, see $out/reports/recovery_timing_*.txt"
rm -f $out/swapped.odb
exit 1
