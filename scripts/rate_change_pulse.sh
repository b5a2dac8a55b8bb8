#!/bin/sh
set -eu

usage() {
  cat <<'TEXT'
Usage: scripts/rate_change_pulse.sh [--db FILE [--spef FILE] [--corner SS|TT|FF] [--zero-delay] | --netlist FILE]
                                    [--mux FILE] [--probe PATH] [--toggles N] [--work DIR]

Switches chert_dll from Gen5 to Gen4 and back with pipe_rate toggled at many phases of the PHY
clocks, measures every high and low phase at the output of dut.u_clk_pclk_mux.u_or, and exits 1
on a phase shorter than 500 ps or when the probe is missing.

  --db FILE       layout database: OpenROAD writes its netlist, and OpenSTA an SDF at the
                  corner below from the SPEF, from extraction of a routed database or from placement,
                  whose delays are annotated on the cells that drive the mux output
  --spef FILE     parasitics for the SDF of --db
  --corner NAME   Liberty corner of the SDF (default SS)
  --zero-delay    simulate the netlist of --db without delays
  --netlist FILE  simulate a synthesized or routed netlist with the ASAP7 cell models, without delays
  --mux FILE      use FILE in place of rtl/clk_pclk_mux.sv (RTL only)
  --probe PATH    hierarchical name of the probed net (default dut.u_clk_pclk_mux.u_or.Y,
                  dut.\u_clk_pclk_mux.u_or .Y with a netlist, dut.u_clk_pclk_mux_u_or.Y with delays)
  --toggles N     number of pipe_rate switches (default 48)
  --work DIR      work folder (default build/rate_change_pulse)

The RTL runs on Verilator and a netlist on Icarus.

tests/cases/clk_pclk_mux_no_sync.sv is a mux whose enables skip the synchronizers, and it must fail.
TEXT
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
DB=""
SPEF=""
CORNER=SS
ZERO_DELAY=0
NETLIST=""
SDF=""
MUX=""
PROBE=""
TOGGLES=48
WORK=$ROOT/build/rate_change_pulse
while [ $# -gt 0 ]; do
  case "$1" in
    --db) DB=$2; shift 2 ;;
    --spef) SPEF=$2; shift 2 ;;
    --corner) CORNER=$2; shift 2 ;;
    --zero-delay) ZERO_DELAY=1; shift ;;
    --netlist) NETLIST=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    --mux) MUX=$2; shift 2 ;;
    --probe) PROBE=$2; shift 2 ;;
    --toggles) TOGGLES=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the ASAP7 cell models cannot be found" >&2
  exit 1
fi
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$WORK"

# NETLIST AND SDF FROM THE DATABASE
if [ -n "$DB" ]; then
  if [ ! -f "$DB" ]; then
    echo "RATE CHANGE PULSE FAIL: database $DB is missing"
    exit 1
  fi
  NETLIST=$WORK/netlist.v
  rm -f "$NETLIST" "$WORK/netlist.sdf" "$WORK/cone.txt"
  if ! PULSE_DB=$DB PULSE_SPEF=$SPEF PULSE_CORNER=$CORNER PULSE_NETLIST=$NETLIST PULSE_SDF=$WORK/netlist.sdf \
       PULSE_CONE=$WORK/cone.txt openroad -threads 1 -no_init -exit "$ROOT/scripts/rate_change_pulse_sdf.tcl" \
       > "$WORK/sdf.log" 2>&1 || [ ! -s "$NETLIST" ] || [ ! -s "$WORK/netlist.sdf" ] || [ ! -s "$WORK/cone.txt" ]; then
    tail -5 "$WORK/sdf.log"
    echo "RATE CHANGE PULSE FAIL: no netlist or SDF from $DB (see $WORK/sdf.log)"
    exit 1
  fi
  grep "^pulse:" "$WORK/sdf.log"
fi

# DELAYS ON THE MUX CONE
# Icarus reads a dot in an SDF name as a level of hierarchy, and it had not
# finished annotating the SDF of the whole block after half an hour. The
# cells that drive u_or/Y are therefore renamed without dots in a copy of the
# netlist, and only their delays are kept. Icarus rejects COND entries,
# ignores timing checks and reads only typical values, in the cells' own unit
# whatever TIMESCALE says, so the copy has no COND, timing checks or
# operating conditions, and each min::max pair becomes its max in ns.
if [ -n "$DB" ] && [ "$ZERO_DELAY" -eq 0 ]; then
  SDF=$WORK/cone.sdf
  if ! python3 - "$NETLIST" "$WORK/netlist.sdf" "$WORK/cone.txt" "$WORK/cone.v" "$SDF" <<'TEXT'
import re, sys
netlist, full_sdf, cone_file, netlist_out, sdf_out = sys.argv[1:]
cone = {line.strip() for line in open(cone_file) if line.strip()}

def plain(name):
    return name.replace("\\", "")

def instance(path):
    return plain(path).rsplit("/", 1)[0] if "/" in path else None

kept, cell, used = [], None, set()
in_check = skip_next = False
for line in open(full_sdf):
    if cell is None:
        if line.startswith(" (CELL"):
            cell, keep = [line], False
        elif not line.startswith((" (VOLTAGE", " (PROCESS", " (TEMPERATURE")):
            kept.append(line)
        continue
    stripped = line.strip()
    if skip_next:
        skip_next = False
        continue
    if in_check:
        in_check = not line.startswith("  )")
        continue
    if line.startswith("  (TIMINGCHECK"):
        in_check = True
        continue
    if stripped.startswith("(COND"):
        skip_next = True
        continue
    if line.startswith("  (INSTANCE"):
        name = plain(stripped[len("(INSTANCE"):-1].strip())
        keep = name == "" or name in cone
        if keep and name:
            used.add(name)
    elif stripped.startswith("(INTERCONNECT"):
        source, sink = stripped.split()[1:3]
        if instance(sink) not in cone:
            continue
        used.update(name for name in (instance(source), instance(sink)) if name)
    cell.append(line)
    if line.startswith(" )"):
        if keep:
            kept.extend(cell)
        cell = None

renamed = {name: re.sub(r"[^A-Za-z0-9_]", "_", name) for name in used if re.search(r"[^A-Za-z0-9_]", name)}
text = open(netlist).read()
sdf = "".join(kept)
for name, new in renamed.items():
    if re.search(r"[\s\\]" + re.escape(new) + r"\s", text):
        sys.exit("rate change pulse: " + new + " is already a name in the netlist")
    text = text.replace("\\" + name + " ", new + " ")
    sdf = re.sub(re.escape(re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)) + r"(?=[/) ])", new, sdf)
sdf = re.sub(r"\(([-0-9.]*)::([-0-9.]*)\)", lambda pair: "(%.4f)" % (float(pair.group(2)) / 1000.0), sdf)
sdf = sdf.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)")
open(netlist_out, "w").write(text)
open(sdf_out, "w").write(sdf)
print("pulse: delays on %d cells, %d of them renamed" % (len(cone), len(renamed)))
TEXT
  then
    echo "RATE CHANGE PULSE FAIL: the SDF of the mux cone could not be written"
    exit 1
  fi
  NETLIST=$WORK/cone.v
  [ -n "$PROBE" ] || PROBE='dut.u_clk_pclk_mux_u_or.Y'
fi

# The kit ships RVT models only; the LVT and SLVT cells of a netlist get renamed copies of them.
# dff.v repeats cells of the SEQ file for Verilator and is left out.
# The kit's models keep time to 10 ps, which rounds every annotated delay by up
# to 5 ps, more than the rise and fall mismatch that the check must resolve.
# Every model is therefore copied with a precision of 10 fs.
PRECISION='s#^`timescale 1ns/10ps#`timescale 1ns/10fs#'
COMBINATIONAL=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed -e "$PRECISION" "$CELLS/asap7sc7p5t_$group.v" > "$WORK/$group.v"
  if grep -q '^`timescale' "$WORK/$group.v" && ! grep -q '^`timescale 1ns/10fs' "$WORK/$group.v"; then
    echo "RATE CHANGE PULSE FAIL: the timescale of $group is not the expected 1ns/10ps"
    exit 1
  fi
  [ "$group" = SEQ_RVT_TT_220101 ] || COMBINATIONAL="$COMBINATIONAL $WORK/$group.v"
done
: > "$WORK/flavours.v"
for flavour in L SL; do
  for model in "$CELLS"/asap7sc7p5t_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "$PRECISION" \
        -e "/^primitive/,/^endprimitive/d" "$model" >> "$WORK/flavours.v"
  done
done

# Verilator has no UDPs, so the RTL run gets a plain model of the clock-gate cell instead of the SEQ file.
cat > "$WORK/icg.sv" <<'TEXT'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
TEXT

if [ -n "$NETLIST" ]; then
  SOURCES="$NETLIST $(ls "$ROOT"/rtl/macros/*.sv)"
  [ -n "$PROBE" ] || PROBE='dut.\u_clk_pclk_mux.u_or .Y'
else
  # the RTL as design.json lists it, else every file under rtl/, and the macro models
  if [ -f "$ROOT/design.json" ]; then
    SOURCES=$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$ROOT")
  else
    SOURCES=$(ls "$ROOT"/rtl/*.sv 2>/dev/null)
  fi
  SOURCES="$SOURCES $(ls "$ROOT"/rtl/macros/*.sv 2>/dev/null || true)"
  if [ -n "$MUX" ]; then
    SOURCES=$(echo "$SOURCES" | tr ' ' '\n' | grep -v '/clk_pclk_mux\.sv$' | tr '\n' ' ')
    SOURCES="$SOURCES $MUX"
  fi
fi

if [ -n "$NETLIST" ]; then
  set -- -g2012 -o "$WORK/sim.vvp" -s rate_change_pulse
  [ -z "$PROBE" ] || set -- "$@" "-DPROBE=$PROBE"
  [ -z "$SDF" ] || set -- "$@" -gspecify -ginterconnect "-DSDF=\"$SDF\""
  if ! iverilog "$@" "$ROOT/scripts/rate_change_pulse.sv" $SOURCES $COMBINATIONAL \
       "$WORK/SEQ_RVT_TT_220101.v" "$CELLS/empty.v" "$WORK/flavours.v" > "$WORK/compile.log" 2>&1; then
    grep -v "sorry: ifnone\|Timing checks are not supported" "$WORK/compile.log" | head -20
    echo "RATE CHANGE PULSE FAIL: the harness does not build (a missing probe shows here)"
    exit 1
  fi
  vvp -n "$WORK/sim.vvp" +toggles="$TOGGLES" > "$WORK/sim.log" 2>&1 || true
  if grep -a -q "SDF ERROR" "$WORK/sim.log"; then
    grep -a "SDF ERROR" "$WORK/sim.log" | head -10
    echo "RATE CHANGE PULSE FAIL: the SDF does not annotate"
    exit 1
  fi
else
  set -- --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rate_change_pulse -Mdir "$WORK/obj"
  [ -z "$PROBE" ] || set -- "$@" "+define+PROBE=$PROBE"
  if ! verilator "$@" "$ROOT/scripts/rate_change_pulse.sv" $SOURCES $COMBINATIONAL "$WORK/icg.sv" \
       > "$WORK/compile.log" 2>&1; then
    grep "%Error" "$WORK/compile.log" | head -20
    echo "RATE CHANGE PULSE FAIL: the harness does not build (a missing probe shows here)"
    exit 1
  fi
  "$WORK/obj/Vrate_change_pulse" +toggles="$TOGGLES" > "$WORK/sim.log" 2>&1 || true
fi
grep -a -v "^- " "$WORK/sim.log"
grep -a -q "^RATE CHANGE PULSE PASS" "$WORK/sim.log"
