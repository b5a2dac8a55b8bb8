#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Each case breaks one floorplan or scan target, named by the first word of
# its file name, and the check must fail on exactly that target. Four cases
# run at a time, two threads each.
database="${FLOORPLAN_DB:-build/chert_dll/floorplan_legal.odb}"
parallel="${FLOORPLAN_CASE_JOBS:-4}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# RUN
for case in tests/cases/floorplan/*.tcl; do
  name="$(basename "$case" .tcl)"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  ( FLOORPLAN_DB="$database" FLOORPLAN_CASE="$case" \
      openroad -threads 2 -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc" ) &
done
wait

# RESULTS
status=0
for case in tests/cases/floorplan/*.tcl; do
  name="$(basename "$case" .tcl)"
  target="${name%%_*}"
  result="$(cat "$work/$name.rc" 2>/dev/null || echo missing)"
  if [ "$result" != "0" ] && [ "$result" != "missing" ] && grep -q "^FAIL $target:" "$work/$name.log"; then
    echo "case $name: fails on $target"
  else
    echo "case $name: not caught (exit status $result)"
    grep "^FAIL\|rror" "$work/$name.log" | head -5
    status=1
  fi
done
exit $status
