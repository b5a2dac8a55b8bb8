#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Every proof in tests/equiv must pass. Every case in tests/cases/equiv_*
# weakens one fact of a proof and must fail, which shows that the proof
# checks something. An error or an undecided engine fails the run. sby reads
# the files of a .sby from the folder that it runs in.
work="$(realpath -m "${1:-build/equiv}")"
mkdir -p "$work"
status=0

for proof in tests/equiv/*.sby; do
  name="$(basename "$proof" .sby)"
  (cd "$(dirname "$proof")" && sby -f -d "$work/$name" "$(basename "$proof")") > "$work/$name.log" 2>&1
  if grep -q "DONE (PASS" "$work/$name.log"; then
    echo "proof $name: pass"
  else
    echo "proof $name: $(grep -o 'DONE ([A-Z]*' "$work/$name.log" || echo 'no result')"
    status=1
  fi
done

for case in tests/cases/equiv_*.sby; do
  name="$(basename "$case" .sby)"
  (cd "$(dirname "$case")" && sby -f -d "$work/$name" "$(basename "$case")") > "$work/$name.log" 2>&1
  if grep -q "DONE (FAIL" "$work/$name.log"; then
    echo "case $name: fails as it must"
  else
    echo "case $name: $(grep -o 'DONE ([A-Z]*' "$work/$name.log" || echo 'no result'), expected FAIL"
    status=1
  fi
done

exit $status
