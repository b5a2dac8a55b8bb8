#!/bin/bash
set -u

usage() {
  cat <<'TEXT'
Usage: scripts/same_rate_sweep.sh [--seeds LIST] [--rates LIST] [--parts LIST] [--jobs N] [--work DIR]
                                  [--lengths FIRST:COUNT] [--phase-step N] [--tlps N] [--bound-scale X] [--reuse]
       scripts/same_rate_sweep.sh --parse LOG...

Builds the testbench and runs its same_rate_sweep test at each rate and seed, in up to five parts.
The isolated part offers TLPs of 35 lengths from 5 to 1,029 DWs one at a time, each at the 8 fabric
DW offsets and at every phase of the same-rate pattern against pclk (72 at Gen5, 144 at Gen4). The
quiet and dllp parts offer TLPs of 100 to 1,029 DWs back to back with a random lateness of each
beat (4,000 at Gen5, 2,000 at Gen4), the second with Acks and UpdateFCs falling due. The late part,
which is not run by default, offers the isolated TLPs with the same lateness. The pair part offers
each isolated TLP 112 clk_core cycles after a 5-DW TLP (design review, B1). Prints a table
and exits 1 when a beat that the interface counts as uncontended is over the egress bound, when a
TLP runs dry or is lost, or when a log is incomplete or holds any other failure.

  --seeds LIST        seeds, each a phase of the PHY clocks against clk_core (default "1 2")
  --rates LIST        gen5, gen4 or both (default "gen5 gen4")
  --parts LIST        isolated, quiet, dllp, late, pair or any of them (default "isolated quiet dllp pair")
  --jobs N            runs at once (default 2)
  --work DIR          work folder (default build/same_rate_sweep)
  --lengths F:C       isolated and late parts: only C lengths from the F-th (0 is the first)
  --phase-step N      isolated and late parts: every N-th phase only
  --tlps N            back-to-back parts: N TLPs in each run
  --bound-scale X     judge against X times the egress bound
  --reuse             run the testbench already built in the work folder
  --parse LOG...      judge existing logs and run nothing

tests/cases/same_rate_sweep_cases.sh feeds it truncated logs, a back-to-back log with no beat
late, one with a TLP that ran dry and a bound set too tight, and each must fail.
TEXT
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SEEDS="1 2"
RATES="gen5 gen4"
PARTS="isolated quiet dllp pair"
JOBS=2
WORK=$ROOT/build/same_rate_sweep
PLUSARGS=""
ISOLATED_ARGS=""
BACK_TO_BACK_ARGS=""
FULL=1
LOGS=""
REUSE=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) SEEDS=$2; shift 2 ;;
    --rates) RATES=$2; shift 2 ;;
    --parts) PARTS=$2; shift 2 ;;
    --jobs) JOBS=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    --lengths) ISOLATED_ARGS="$ISOLATED_ARGS +sweep_first=${2%%:*} +sweep_count=${2##*:}"; FULL=0; shift 2 ;;
    --phase-step) ISOLATED_ARGS="$ISOLATED_ARGS +sweep_phase_step=$2"; FULL=0; shift 2 ;;
    --tlps) BACK_TO_BACK_ARGS="$BACK_TO_BACK_ARGS +sweep_tlps=$2"; FULL=0; shift 2 ;;
    --bound-scale) PLUSARGS="$PLUSARGS +sweep_bound_scale=$2"; shift 2 ;;
    --reuse) REUSE=1; shift ;;
    --parse) shift; LOGS="$*"; FULL=0; break ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

# BUILD AND RUN
if [ -z "$LOGS" ]; then
  for tool in verilator python3 make; do
    command -v $tool > /dev/null || { echo "SAME RATE SWEEP FAIL: $tool is not installed"; exit 1; }
  done
  [ -n "${FLOW_HOME:-}" ] || { echo "SAME RATE SWEEP FAIL: FLOW_HOME is not set"; exit 1; }
  mkdir -p "$WORK" && WORK=$(cd "$WORK" && pwd)
  cd "$ROOT"
  sources="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')" ||
    { echo "SAME RATE SWEEP FAIL: design.json cannot be read"; exit 1; }
  period="$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')"
  cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
  kit=""
  for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    kit="$kit -v $cells/asap7sc7p5t_$model.v"
  done

  rm -f "$WORK"/sweep_*.log
  if [ "$REUSE" -eq 1 ] && [ -x "$WORK/obj/bench" ]; then
    echo "testbench from $WORK/obj"
  elif ! rm -rf "$WORK/obj" || ! verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" --top-module chert_dll_tb -Mdir "$WORK/obj" -o bench \
       rtl/macros/*.sv $sources $kit > "$WORK/build.log" 2>&1; then
    grep "%Error" "$WORK/build.log" | head -10
    echo "SAME RATE SWEEP FAIL: the testbench does not build (see $WORK/build.log)"
    exit 1
  fi

  # The sweep runs for milliseconds of simulated time, so the watchdog is moved
  # out, and a late beat must not stop the run.
  running=0
  for part in $PARTS; do
    case "$part" in
      isolated) part_args="$ISOLATED_ARGS" ;;
      late) part_args="+sweep_late $ISOLATED_ARGS" ;;
      pair) part_args="+sweep_pair $ISOLATED_ARGS" ;;
      quiet) part_args="+sweep_back_to_back $BACK_TO_BACK_ARGS" ;;
      dllp) part_args="+sweep_back_to_back +sweep_dllp $BACK_TO_BACK_ARGS" ;;
      *) echo "SAME RATE SWEEP FAIL: unknown part $part"; exit 1 ;;
    esac
    for rate in $RATES; do
      case "$rate" in
        gen5) rate_arg="" ;;
        gen4) rate_arg="+sweep_gen4" ;;
        *) echo "SAME RATE SWEEP FAIL: unknown rate $rate"; exit 1 ;;
      esac
      for seed in $SEEDS; do
        log="$WORK/sweep_${rate}_$seed.log"
        [ "$part" = isolated ] || log="$WORK/sweep_${part}_${rate}_$seed.log"
        "$WORK/obj/bench" +test=same_rate_sweep $rate_arg $part_args +seed="$seed" +watchdog_ns=30000000 \
          +verilator+error+limit+1000000 $PLUSARGS +period_ns="$period" > "$log" 2>&1 &
        LOGS="$LOGS $log"
        running=$((running + 1))
        if [ "$running" -ge "$JOBS" ]; then
          wait -n
          running=$((running - 1))
        fi
      done
    done
  done
  wait
fi

# TABLE
# A log is judged only when its header, every length line, its total and the
# bench's last line are all there. A log with late beats must also show beats
# at every lateness from 0 to the most that it draws.
status=0
printf '%-9s %-5s %-5s %7s %8s %8s %9s %11s %5s %8s\n' part rate seed TLPs judged over worst_ns bench_only dry missing
for log in $LOGS; do
  if [ ! -s "$log" ]; then
    echo "  $log cannot be judged: it is missing or empty"
    status=1
    continue
  fi
  result="$(awk -v full="$FULL" '
    /^SWEEP [A-Za-z0-9]+ seed [0-9]+ back_to_back / {
      headers++; back_to_back = 1; rate = $2; seed = $4; asked = $7; lengths = $9; part = $11; late_max = $13
      bound = $15
      next
    }
    /^SWEEP [A-Za-z0-9]+ seed / {
      headers++; rate = $2; seed = $4; lengths = $6; phases = $10; bound = $12; late_max = $14 + 0
      part = late_max > 0 ? "late" : "isolated"
      if ($15 == "pair") part = "pair"
      next
    }
    /^SWEEP [A-Za-z0-9]+ length / {
      rows++
      if (!back_to_back && $6 != 8 * phases) bad = bad " length " $4 " has " $6 " TLPs"
      tlps += $6; judged += $8; over += $10; bench += $14; dry += $16; missing += $18
      if ($16 > 0) dry_lengths = dry_lengths (dry_lengths == "" ? "" : ", ") $4 " DWs " $16 " of " $6
      if ($12 > worst) worst = $12
      if ($12 > bound + 0.002 && $10 == 0) bad = bad " length " $4 " worst over the bound with no beat counted"
      next
    }
    /^SWEEP [A-Za-z0-9]+ lateness/ { spreads++; for (i = 4; i < NF; i += 2) late[$i] = $(i + 1); next }
    /^SWEEP [A-Za-z0-9]+ done / { done++; total = $5; next }
    /^BENCH FAIL at .*egress latency .* over the bound/ { next }
    /^BENCH FAIL at .*ran dry although/ { next }
    /^BENCH FAIL/ && !/^BENCH FAIL: [0-9]+ failures$/ { others++; if (others == 1) first_other = $0; next }
    /^BENCH (PASS|FAIL: [0-9]+ failures)$/ { ended++ }
    END {
      if (headers != 1) bad = bad " no single header"
      if (rows != lengths || rows == 0) bad = bad " " rows + 0 " of " lengths + 0 " lengths"
      if (done != 1 || total != tlps) bad = bad " no total or a total unlike the rows"
      if (back_to_back && tlps != asked) bad = bad " " tlps + 0 " of " asked + 0 " TLPs"
      if ((back_to_back || late_max > 0) && spreads != 1) bad = bad " no single lateness line"
      if ((back_to_back || late_max > 0) && spreads == 1)
        for (i = 0; i <= late_max; i++)
          if (late[i] + 0 == 0) bad = bad " no beat " i " cycles late"
      if (back_to_back && late_max < 1) bad = bad " no lateness drawn"
      if (ended != 1) bad = bad " the run did not end"
      if (full && !back_to_back && (lengths != 35 || (rate == "Gen5" && phases != 72) || (rate == "Gen4" && phases != 144)))
        bad = bad " not the whole sweep"
      if (full && back_to_back && (lengths != 6 || (rate == "Gen5" && asked != 4000) || (rate == "Gen4" && asked != 2000)))
        bad = bad " not the whole back-to-back run"
      if (others > 0) bad = bad " other failures, first: " first_other
      printf "%s %s %s %d %d %d %.3f %d %d %d|%s|%s\n", part, rate, seed, tlps, judged, over, worst, bench, dry, missing,
             dry_lengths, bad
    }' "$log")"
  IFS='|' read -r figures dry_lengths problem <<< "$result"
  read -r part rate seed tlps judged over worst bench dry missing <<< "$figures"
  printf '%-9s %-5s %-5s %7s %8s %8s %9s %11s %5s %8s\n' "$part" "$rate" "$seed" "$tlps" "$judged" "$over" "$worst" \
    "$bench" "$dry" "$missing"
  [ -z "$dry_lengths" ] || echo "  ran dry: $dry_lengths"
  if ! [[ "$over $dry $missing" =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]]; then
    echo "  $log cannot be judged: its figures could not be read"
    status=1
  elif [ -n "$problem" ]; then
    echo "  $log cannot be judged:$problem"
    status=1
  elif [ "$over" -ne 0 ] || [ "$dry" -ne 0 ] || [ "$missing" -ne 0 ]; then
    status=1
  fi
done
[ -n "$LOGS" ] || { echo "SAME RATE SWEEP FAIL: no log"; exit 1; }

if [ "$status" -ne 0 ]; then
  echo "SAME RATE SWEEP FAIL"
  exit 1
fi
echo "SAME RATE SWEEP PASS"
