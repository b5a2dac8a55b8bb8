#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Each case in tests/cases/views writes one bad view into a copy of the
# hand-off folder, in which the other views are links. The check must fail on
# the target named by the first word of the case's name, with a finding that
# the unchanged views do not give. Timing cases are judged in gen5 at SS
# against the flat figures of the main check, made here if it has not run.
# Reference cases run the flat part as make signoff does, through
# scripts/check_views.sh in every mode at SS, so the status of each of its
# sessions must reach the result.
handoff="$(cd "${CHECK_HANDOFF:-build/chert_dll/handoff}" && pwd)"
figures="${CHECK_FIGURES:-build/own_checks/views}/flat_gen5_SS.txt"
work="${CHECK_WORK:-build/own_checks/views_cases}"
rm -rf "$work"
mkdir -p "$work"

run_check() {
  local part="$1" folder="$2" tool=openroad
  [ "$part" = model ] && tool=sta
  mkdir -p "$folder.work"
  cp "$figures" "$folder.work/"
  if [ "$part" = flat ]; then
    CHECK_PARTS=flat CHECK_MODES="gen5 gen4 shift" CHECK_CORNERS=SS CHECK_HANDOFF="$folder" \
      CHECK_WORK="$folder.work" scripts/check_views.sh 2>&1
    return
  fi
  CHECK_PART="$part" CHECK_MODE=gen5 CHECK_CORNER=SS CHECK_HANDOFF="$folder" CHECK_WORK="$folder.work" \
    $tool -no_init -exit scripts/check_views.tcl 2>&1
}

# FLAT FIGURES
if [ ! -f "$figures" ]; then
  CHECK_PART=flat CHECK_MODE=gen5 CHECK_CORNER=SS CHECK_HANDOFF="$handoff" CHECK_WORK="$work/flat" \
    openroad -no_init -exit scripts/check_views.tcl > "$work/flat.log" 2>&1
  figures="$work/flat/flat_gen5_SS.txt"
fi
if [ ! -f "$figures" ]; then
  echo "the flat figures of gen5 at SS can't be made"
  tail -n 5 "$work/flat.log"
  exit 1
fi

# UNCHANGED VIEWS
mkdir -p "$work/good"
ln -s "$handoff"/* "$work/good/"
declare -A base
for part in layout model; do
  output="$(run_check $part "$work/good")"
  if ! grep -q "^views check \(passed\|failed\)" <<< "$output" || grep -q "^FAIL input:" <<< "$output"; then
    echo "check_views ($part) does not run on the unchanged views"
    grep "^FAIL\|rror" <<< "$output" | head -5
    exit 1
  fi
  base[$part]="$(grep "^FAIL" <<< "$output")"
done

# BAD VIEWS
status=0
for case in tests/cases/views/*.tcl; do
  name="$(basename "$case" .tcl)"
  target="${name%%_*}"
  part=layout
  case "$target" in
    setup|hold|delay|corner) part=model ;;
    reference) part=flat ;;
  esac
  folder="$work/$name"
  mkdir -p "$folder"
  for view in "$handoff"/*; do
    grep -qF "$(basename "$view")" "$case" || ln -s "$view" "$folder/"
  done
  echo "set good {$handoff}; set bad {$folder}; source $case" | tclsh
  output="$(run_check $part "$folder")"
  result=$?
  new="$(grep "^FAIL $target:" <<< "$output" | grep -vxF -e "${base[$part]:-^$}")"
  if [ "$result" -ne 0 ] && [ -n "$new" ]; then
    echo "case $name: fails on $target"
    head -n 1 <<< "$new"
  else
    echo "case $name: not caught"
    grep "^FAIL\|rror" <<< "$output" | head -5
    status=1
  fi
done
exit $status
