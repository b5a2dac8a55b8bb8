#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The bench is built with the earlier tx_gen, whose rollback to an offset STP
# left three packet starts in a buffer row, and its nullify run must fail at
# the offset rollback step.
work="$(mktemp -d "${TMPDIR:-/tmp}/offset_rollback_case.XXXXXX")"
trap 'rm -rf "$work"' EXIT
cp -r rtl tb design.json "$work/"
cp tests/cases/tx_gen_offset_rollback_no_pad.sv "$work/rtl/tx_gen.sv"

sources="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"
period="$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit=""
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  kit="$kit -v $cells/asap7sc7p5t_$model.v"
done

cd "$work"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module chert_dll_tb -Mdir obj -o bench rtl/macros/*.sv $sources $kit > build.log 2>&1; then
  grep "%Error" build.log | head -10
  echo "case tx_gen_offset_rollback_no_pad: the bench does not build"
  exit 1
fi
output="$(obj/bench +test=nullify +period_ns="$period" 2>&1)"
if grep -q "^BENCH FAIL .*offset rollback:" <<< "$output"; then
  echo "case tx_gen_offset_rollback_no_pad: nullify fails at the offset rollback step"
  grep -m 1 "^BENCH FAIL" <<< "$output"
else
  echo "case tx_gen_offset_rollback_no_pad: not caught"
  grep "BENCH\|offset rollback" <<< "$output" | head -5
  exit 1
fi
