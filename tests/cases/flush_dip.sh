#!/bin/bash
set -u
cd "$(dirname "$0")"

# The TX FIFO flush and pipe_dl_down after a short dip out of Inactive,
# bounded. The four design tasks must pass, and the two bad starts must fail,
# which shows that the word checks can fail.
work="$(realpath -m "${1:-../../build/flush_dip}")"
mkdir -p "$work"
status=0

for task in rate_change_flush rate_change_down rate_change_words steady_pclk bad_start_stale bad_start_lost; do
  sby -f -d "$work/$task" tx_fifo_flush_dip.sby "$task" > "$work/$task.log" 2>&1
  result="$(grep -o 'DONE ([A-Z]*' "$work/$task.log" | tail -n 1)"
  case "$task" in
    bad_start_*) expected="DONE (FAIL" ;;
    *) expected="DONE (PASS" ;;
  esac
  if [ "$result" = "$expected" ]; then
    echo "task $task: ${result#DONE (} as it must"
  else
    echo "task $task: ${result:-no result}, expected ${expected#DONE (}"
    status=1
  fi
done

exit $status
