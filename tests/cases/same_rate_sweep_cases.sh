#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# A short sweep (3 lengths at every ninth phase and 60 TLPs back to back, at
# Gen5) is run once and judged in several ways. Its own logs must be read
# whole. Each log cut in half must be refused, and so must a back-to-back log
# in which no beat came late. A back-to-back log with one TLP more that ran
# dry must fail, and the isolated sweep judged against 85% of the egress
# bound must find beats over it.
work="${1:-build/same_rate_sweep_cases}"
mkdir -p "$work"
short=(--rates gen5 --seeds 1 --lengths 20:3 --phase-step 9 --tlps 60)
status=0

scripts/same_rate_sweep.sh "${short[@]}" --parts "isolated quiet" --work "$work" > "$work/short.out" 2>&1
log="$work/short.log"
b2b_log="$work/short_quiet.log"
cp "$work/sweep_gen5_1.log" "$log" 2> /dev/null
cp "$work/sweep_quiet_gen5_1.log" "$b2b_log" 2> /dev/null
if [ ! -s "$log" ] || [ ! -s "$b2b_log" ] || grep -q "cannot be judged\|testbench does not build" "$work/short.out"; then
  echo "case short sweep: the logs of the short sweep cannot be judged"
  tail -n 5 "$work/short.out"
  exit 1
fi
echo "case short sweep: judged"
grep "Gen5" "$work/short.out"

# must be refused
refused() {
  local name=$1
  local output
  output="$(scripts/same_rate_sweep.sh --parse "$2" 2>&1)"
  if [ $? -ne 0 ] && grep -q "cannot be judged" <<< "$output"; then
    echo "case $name: refused"
    grep "cannot be judged" <<< "$output"
  else
    echo "case $name: not caught"
    status=1
  fi
}

# truncated logs
lines=$(wc -l < "$log")
head -n $((lines / 2)) "$log" > "$work/truncated.log"
refused "truncated log" "$work/truncated.log"
lines=$(wc -l < "$b2b_log")
head -n $((lines / 2)) "$b2b_log" > "$work/truncated_quiet.log"
refused "truncated back-to-back log" "$work/truncated_quiet.log"

# back to back with every beat on time
awk '/^SWEEP [A-Za-z0-9]+ lateness/ { beats = 0; for (i = 5; i <= NF; i += 2) beats += $i; print $1, $2, $3, 0, beats; next }
     { print }' "$b2b_log" > "$work/on_time_quiet.log"
refused "back-to-back log with no beat late" "$work/on_time_quiet.log"

# back to back with one more TLP that ran dry
awk '/^SWEEP [A-Za-z0-9]+ length / && !changed { $16 = $16 + 1; changed = 1 } { print }' "$b2b_log" > "$work/dry_quiet.log"
output="$(scripts/same_rate_sweep.sh --parse "$work/dry_quiet.log" 2>&1)"
result=$?
dry=$(awk '$1 == "quiet" && $2 == "Gen5" { print $9 }' <<< "$output")
if [ $result -ne 0 ] && [ "${dry:-0}" -gt 0 ] && ! grep -q "cannot be judged" <<< "$output"; then
  echo "case back-to-back TLP that ran dry: fails with $dry"
else
  echo "case back-to-back TLP that ran dry: not caught"
  echo "$output"
  status=1
fi

# bound set too tight
output="$(scripts/same_rate_sweep.sh "${short[@]}" --parts isolated --bound-scale 0.85 --reuse --work "$work" 2>&1)"
result=$?
over=$(awk '$1 == "isolated" && $2 == "Gen5" { print $6 }' <<< "$output")
if [ $result -ne 0 ] && [ "${over:-0}" -gt 0 ] && ! grep -q "cannot be judged" <<< "$output"; then
  echo "case bound at 85%: fails with $over beats over it"
else
  echo "case bound at 85%: not caught"
  grep "Gen5\|cannot" <<< "$output"
  status=1
fi
exit $status
