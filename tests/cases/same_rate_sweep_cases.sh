#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# A short sweep (3 lengths, every ninth phase, Gen5) is run once and judged
# three ways. Its own log must be read whole, the same log cut in half must
# be refused, and the same sweep judged against 90% of the egress bound must
# find beats over it.
work="${1:-build/same_rate_sweep_cases}"
mkdir -p "$work"
short=(--rates gen5 --seeds 1 --lengths 20:3 --phase-step 9)
status=0

scripts/same_rate_sweep.sh "${short[@]}" --work "$work" > "$work/short.out" 2>&1
log="$work/short.log"
cp "$work/sweep_gen5_1.log" "$log" 2> /dev/null
if [ ! -s "$log" ] || grep -q "cannot be judged\|testbench does not build" "$work/short.out"; then
  echo "case short sweep: the log of the short sweep cannot be judged"
  tail -n 5 "$work/short.out"
  exit 1
fi
echo "case short sweep: judged"
grep "^Gen5" "$work/short.out"

# truncated log
lines=$(wc -l < "$log")
head -n $((lines / 2)) "$log" > "$work/truncated.log"
output="$(scripts/same_rate_sweep.sh --parse "$work/truncated.log" 2>&1)"
result=$?
if [ $result -ne 0 ] && grep -q "cannot be judged" <<< "$output"; then
  echo "case truncated log: refused"
  grep "cannot be judged" <<< "$output"
else
  echo "case truncated log: not caught"
  status=1
fi

# bound set too tight
output="$(scripts/same_rate_sweep.sh "${short[@]}" --bound-scale 0.9 --reuse --work "$work" 2>&1)"
result=$?
over=$(awk '/^Gen5/ { print $5 }' <<< "$output")
if [ $result -ne 0 ] && [ "${over:-0}" -gt 0 ] && ! grep -q "cannot be judged" <<< "$output"; then
  echo "case bound at 90%: fails with $over beats over it"
else
  echo "case bound at 90%: not caught"
  grep "^Gen5\|cannot" <<< "$output"
  status=1
fi
exit $status
