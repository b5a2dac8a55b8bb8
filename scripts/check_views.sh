#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work="${CHECK_WORK:-build/own_checks/views}"
parts="${CHECK_PARTS:-layout flat model}"
modes="${CHECK_MODES:-gen5 gen4 shift}"
corners="${CHECK_CORNERS:-SS TT FF}"
openroad="${OPENROAD:-openroad}"
export CHECK_WORK="$work"
mkdir -p "$work"

sessions=0
failed=0
judge() {
  local name="$1" log="$2" status="$3"
  sessions=$((sessions + 1))
  if [ "$status" -ne 0 ]; then
    grep "^FAIL" "$log"
    echo "views check failed ($name), exit status $status, see $log"
    failed=$((failed + 1))
  fi
}

# LAYOUT
if [[ " $parts " == *" layout "* ]]; then
  CHECK_PART=layout $openroad -exit -no_init scripts/check_views.tcl > "$work/layout.log" 2>&1
  judge layout "$work/layout.log" $?
fi

# FLAT TIMING
# One mode's corners run side by side, and each session's status is taken
# from its own process, because a bare wait returns 0. Figures of an earlier
# run are removed first, so that the model part can't compare with them.
if [[ " $parts " == *" flat "* ]]; then
  for mode in $modes; do
    pids=()
    for corner in $corners; do
      rm -f "$work/flat_${mode}_$corner.txt"
      CHECK_PART=flat CHECK_MODE=$mode CHECK_CORNER=$corner $openroad -exit -no_init scripts/check_views.tcl \
        > "$work/flat_${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
    index=0
    for corner in $corners; do
      wait "${pids[$index]}"
      judge "flat $mode $corner" "$work/flat_${mode}_$corner.log" $?
      index=$((index + 1))
    done
  done
fi

# TIMING MODELS
if [[ " $parts " == *" model "* ]]; then
  for mode in $modes; do
    for corner in $corners; do
      CHECK_PART=model CHECK_MODE=$mode CHECK_CORNER=$corner sta -no_init -exit scripts/check_views.tcl \
        > "$work/model_${mode}_$corner.log" 2>&1
      judge "model $mode $corner" "$work/model_${mode}_$corner.log" $?
    done
  done
fi

if [ "$sessions" -eq 0 ]; then
  echo "views check failed: no part ran (CHECK_PARTS is \"$parts\")"
  exit 1
fi
if [ "$failed" -gt 0 ]; then
  echo "views check failed: $failed of $sessions sessions"
  exit 1
fi
echo "views check passed: $sessions sessions"
