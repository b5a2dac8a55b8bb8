#!/bin/bash
set -u

usage() {
  cat <<'TEXT'
Usage: scripts/one_slot_bench.sh [--seed N] [--jobs N] [--work DIR] [--reuse]

Builds the testbench with SLOTS = 1, from a copy of rtl/chert_dll.sv in the work folder, and runs
its three one-slot tests: whole_offers, in which TLPs offered whole by the crossbar must never run
the TX FIFO dry, one_slot_fill, in which minimum-size TLPs both ways must fill at least 68% of
the egress link, and update_fc_every_cycle, in which credits change in every cycle under long
back-to-back TLPs and no new TLP may pass a due UpdateFC. Exits 1 when a run fails, or when its
log lacks the test's own summary or the bench's last line.

  --seed N     phase of the PHY clocks against clk_core and the random choices (default 1)
  --jobs N     build jobs and runs at once (default 2)
  --work DIR   work folder (default build/one_slot_bench)
  --reuse      run the testbench already built in the work folder
TEXT
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SEED=1
JOBS=2
WORK=$ROOT/build/one_slot_bench
REUSE=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) SEED=$2; shift 2 ;;
    --jobs) JOBS=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    --reuse) REUSE=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

# BUILD
for tool in verilator python3 make; do
  command -v $tool > /dev/null || { echo "ONE SLOT BENCH FAIL: $tool is not installed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "ONE SLOT BENCH FAIL: FLOW_HOME is not set"; exit 1; }
mkdir -p "$WORK" && WORK=$(cd "$WORK" && pwd)
cd "$ROOT"
sources="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')" ||
  { echo "ONE SLOT BENCH FAIL: design.json cannot be read"; exit 1; }
period="$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')"

# The bench may not override the design's parameters, so the top is built
# from a copy whose default is one slot, and the bench models get -GSLOTS=1.
mkdir -p "$WORK/rtl"
sed 's/^\(  parameter int SLOTS = \)2$/\11/' rtl/chert_dll.sv > "$WORK/rtl/chert_dll.sv"
grep -q "^  parameter int SLOTS = 1$" "$WORK/rtl/chert_dll.sv" ||
  { echo "ONE SLOT BENCH FAIL: the SLOTS default of rtl/chert_dll.sv is not 2"; exit 1; }
sources="${sources/rtl\/chert_dll.sv/$WORK/rtl/chert_dll.sv}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit=""
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  kit="$kit -v $cells/asap7sc7p5t_$model.v"
done

rm -f "$WORK"/whole_offers.log "$WORK"/one_slot_fill.log "$WORK"/update_fc_every_cycle.log
if [ "$REUSE" -eq 1 ] && [ -x "$WORK/obj/bench" ]; then
  echo "testbench from $WORK/obj"
elif ! rm -rf "$WORK/obj" || ! verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --top-module chert_dll_tb -GSLOTS=1 -Mdir "$WORK/obj" -o bench \
     rtl/macros/*.sv $sources $kit > "$WORK/build.log" 2>&1; then
  grep "%Error" "$WORK/build.log" | head -10
  echo "ONE SLOT BENCH FAIL: the testbench does not build with SLOTS = 1 (see $WORK/build.log)"
  exit 1
fi

# RUN
# The runs go on past their first error, so that the log shows every TLP that
# ran dry and the fill.
TESTS="whole_offers one_slot_fill update_fc_every_cycle"
running=0
for test in $TESTS; do
  "$WORK/obj/bench" +test=$test +seed="$SEED" +verilator+error+limit+100000 +period_ns="$period" \
    > "$WORK/$test.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# JUDGE
# Each log needs its test's summary line and the bench's last line.
status=0
for test in $TESTS; do
  log="$WORK/$test.log"
  case "$test" in
    whole_offers) summary="whole TLPs: [0-9]+ offered" ;;
    one_slot_fill) summary="^FIGURE one_slot_fill_pct" ;;
    update_fc_every_cycle) summary="UpdateFC every cycle: [0-9/]+ changes" ;;
  esac
  if [ ! -s "$log" ] || ! grep -Eq "$summary" "$log" || ! grep -Eq "^BENCH (PASS|FAIL: [0-9]+ failures)$" "$log"; then
    echo "$test: the log is missing or incomplete ($log)"
    status=1
    continue
  fi
  figure="$(grep -E "$summary" "$log" | head -1 | sed 's/^\[[0-9.]* ns\] //')"
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$test: pass, $figure"
  else
    echo "$test: FAIL, $figure, $(grep -c "^BENCH FAIL at" "$log") failure lines, the last:"
    grep "^BENCH FAIL at" "$log" | tail -3 | sed 's/^/  /'
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "ONE SLOT BENCH FAIL"
  exit 1
fi
echo "ONE SLOT BENCH PASS"
