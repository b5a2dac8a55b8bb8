#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The bench is built with rtl/pipe_tx.sv patched in two places: the hold lets
# the first word of a TLP with exactly 1024 DWs behind it go without the next
# word, and the underrun rule has bit 10 of open_rem inverted. The cut_through
# run must then fail at its step that stops the source after the first beat,
# because the FIFO runs dry with 1024 DWs left and the underrun is not counted.
work="$(mktemp -d "${TMPDIR:-/tmp}/lone_first_word_case.XXXXXX")"
trap 'rm -rf "$work"' EXIT
cp -r rtl tb design.json "$work/"
if ! patch -s -d "$work" -p1 < tests/cases/pipe_tx_lone_first_word.patch; then
  echo "case pipe_tx_lone_first_word: the patch does not apply to rtl/pipe_tx.sv"
  exit 1
fi

sources="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')"
period="$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit=""
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  kit="$kit -v $cells/asap7sc7p5t_$model.v"
done

cd "$work"
if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
     --top-module chert_dll_tb -Mdir obj -o bench rtl/macros/*.sv $sources $kit > build.log 2>&1; then
  grep "%Error" build.log | head -10
  echo "case pipe_tx_lone_first_word: the bench does not build"
  exit 1
fi
output="$(obj/bench +test=cut_through +period_ns="$period" 2>&1)"
if grep -q "^BENCH FAIL .*cut-through stop after the first beat: TX_UNDERRUN reads" <<< "$output"; then
  echo "case pipe_tx_lone_first_word: cut_through fails at the step that stops the source after the first beat"
  grep -m 1 "^BENCH FAIL" <<< "$output"
else
  echo "case pipe_tx_lone_first_word: not caught"
  grep "BENCH" <<< "$output" | head -5
  exit 1
fi
