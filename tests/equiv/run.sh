#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Every proof in tests/equiv must pass. Every case in tests/cases/equiv_*
# weakens one fact of a proof and must fail, which shows that the proof
# checks something. An error or an undecided engine fails the run. sby reads
# the files of a .sby from the folder that it runs in. JOBS proofs run at
# once, each on one core; the results are printed in file order.
work="$(realpath -m "${1:-build/equiv}")"
jobs="${JOBS:-1}"
mkdir -p "$work"
status=0

# The mutant miters read copies of tx_gen and tx_mux made from the present
# RTL, so a stale copy fails the run.
if tests/cases/mutant_copies.sh --check > "$work/mutant_copies.log" 2>&1; then
  echo "mutant copies: up to date"
else
  echo "mutant copies: stale or not made (see $work/mutant_copies.log)"
  status=1
fi

run_one() {
  local file="$1"
  local name
  name="$(basename "$file" .sby)"
  (cd "$(dirname "$file")" && sby -f -d "$work/$name" "$(basename "$file")") > "$work/$name.log" 2>&1
}
export -f run_one
export work

proofs=(tests/equiv/*.sby)
cases=(tests/cases/equiv_*.sby)
printf '%s\n' "${proofs[@]}" "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

for proof in "${proofs[@]}"; do
  name="$(basename "$proof" .sby)"
  if grep -q "DONE (PASS" "$work/$name.log" 2>/dev/null; then
    echo "proof $name: pass"
  else
    echo "proof $name: $(grep -o 'DONE ([A-Z]*' "$work/$name.log" 2>/dev/null || echo 'no result')"
    status=1
  fi
done

for case in "${cases[@]}"; do
  name="$(basename "$case" .sby)"
  if grep -q "DONE (FAIL" "$work/$name.log" 2>/dev/null; then
    echo "case $name: fails as it must"
  else
    echo "case $name: $(grep -o 'DONE ([A-Z]*' "$work/$name.log" 2>/dev/null || echo 'no result'), expected FAIL"
    status=1
  fi
done

exit $status
