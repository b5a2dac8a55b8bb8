#!/bin/bash
# Writes the report excerpts of a layout run as reStructuredText to stdout.
# Usage: runs/make_excerpts.sh RUN BUILD_DIR MAKE_LOG FLOORPLAN_LOG
# BUILD_DIR is the run's build folder (holding chert_dll/ and own_checks/),
# MAKE_LOG the output of its make signoff, FLOORPLAN_LOG the output of
# scripts/check_floorplan.tcl on its placed database.
set -u
[ $# -eq 4 ] || { sed -n 3,6p "$0"; exit 2; }
run=$1 B=$2 M=$3 F=$4
O=$B/own_checks
for f in "$O/signoff.log" "$B/chert_dll/reports/final_gen5.summary" \
         "$B/chert_dll/reports/grt_slew_gen5.summary" "$O/clocks_gen5_SS.log" "$O/shares.log" \
         "$O/scan_shift.log" "$O/pulse_final.log" "$O/same_rate_sweep.log" \
         "$O/same_rate_sweep_late.log" "$O/mutant_proofs.log" "$F" "$M"; do
  [ -s "$f" ] || { echo "make_excerpts: $f is missing or empty" >&2; exit 1; }
done
block() { echo; echo "::"; echo; sed 's/^/  /'; echo; }
title() { echo "$1"; printf '%*s\n' "${#1}" '' | tr ' ' -; }
echo "Report excerpts of run $run"
echo "==========================$(printf '%*s' "${#run}" '' | tr ' ' =)"
echo
echo "Written by runs/make_excerpts.sh: short excerpts of the reports of make"
echo "signoff of run $run, its own scripts included, and of the floorplan"
echo "check on its placed database. The runs table names the run."
echo
title "Sign-off (signoff run --record)"
# The lock check's line names a folder outside the checkout, so it is left out.
grep "^PASS\|^FAIL\|^OPEN\|^N/A\|SIGNOFF" "$O/signoff.log" | grep -v "^N/A   lock" | cut -c1-110 | block
title "Final database, setup at SS in gen5 (reports/final_gen5.summary)"
head -12 "$B/chert_dll/reports/final_gen5.summary" | block
title "Global route after slew repair (reports/grt_slew_gen5.summary)"
{ sed -n 1,3p "$B/chert_dll/reports/grt_slew_gen5.summary"; sed -n 10,12p "$B/chert_dll/reports/grt_slew_gen5.summary"; } | block
title "ECO sessions (eco: lines of the make log)"
grep "^eco:\|^eco_flop:\|^eco_slew:" "$M" | block
title "Own scripts of make signoff on the final database"
{ sed -n '/^clock /,/passed/p' "$O/clocks_gen5_SS.log" | grep -v "earliest u_\|slew check"
  grep "shares:" "$O/shares.log"; grep "SCAN SHIFT" "$O/scan_shift.log"
  grep "PULSE" "$O/pulse_final.log"; grep "floorplan:" "$F"; } | block
title "Same-rate sweep (same_rate_sweep and same_rate_sweep_late)"
for part in same_rate_sweep same_rate_sweep_late; do
  echo "$part:"; grep -v "^real\|^user\|^sys\|^$" "$O/$part.log"
done | block
title "Proofs and failed own checks"
{ echo "tests/equiv/run.sh: $(grep -c '^proof .*: pass$' "$O/mutant_proofs.log") proofs pass, $(grep -c 'fails as it must$' "$O/mutant_proofs.log") cases fail as they must"
  echo "own checks that failed: $(if [ -s "$O/failed" ]; then tr '\n' ' ' < "$O/failed"; else echo none; fi)"; } | block
