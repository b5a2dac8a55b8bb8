#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Each case builds a pclk mux whose branch enables skip the synchronizers,
# once in the RTL and once in a netlist written from a layout database, and
# the pulse check must fail on a short phase.
netlist=""
database=""
work="build/rate_change_pulse_cases"
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: tests/cases/rate_change_pulse_cases.sh (--db FILE | --netlist FILE) [--work DIR]"; exit 1 ;;
  esac
done
mkdir -p "$work"

if [ -n "$database" ]; then
  netlist="$work/netlist.v"
  cat > "$work/write_netlist.tcl" <<TEXT
read_db {$database}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical {$netlist}
TEXT
  openroad -threads 1 -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi
if [ ! -s "$netlist" ]; then
  echo "rate change pulse cases: netlist missing"
  exit 1
fi

# UNSYNCHRONIZED GATES IN THE NETLIST
# The two branch clock gates become AND gates on pipe_rate and its inverse.
python3 - "$netlist" "$work/no_sync.v" <<'TEXT'
import re, sys
netlist, out = sys.argv[1:]
text = open(netlist).read()
for branch, enable in (("g5", "pipe_rate"), ("g4", "case_rate_n")):
    name = "u_clk_pclk_mux.u_gate_%s.u_icg" % branch
    match = re.search(r"\n ICG\w+ \\" + re.escape(name) + r" +\((.*?)\);", text, re.S)
    if not match:
        sys.exit("rate change pulse cases: " + name + " not in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    gate = "\n AND2x2_ASAP7_75t_R \\%s  (.A(%s),\n    .B(%s),\n    .Y(%s));" % (name, enable, pins["CLK"], pins["GCLK"])
    text = text[:match.start()] + gate + text[match.end():]
first_wire = text.index("\n wire ")
text = text[:first_wire] + "\n wire case_rate_n;" + text[first_wire:]
end = text.index("\nendmodule")
text = text[:end] + "\n INVx1_ASAP7_75t_R case_rate_inverter (.A(pipe_rate),\n    .Y(case_rate_n));" + text[end:]
open(out, "w").write(text)
TEXT

status=0
run_case() {
  local name=$1
  shift
  local output
  output="$(scripts/rate_change_pulse.sh "$@" --work "$work/$name" 2>&1)"
  if [ $? -ne 0 ] && grep -q "^RATE CHANGE PULSE FAIL: [0-9]* phases shorter than 500 ps" <<< "$output"; then
    echo "case $name: fails on a short phase"
  else
    echo "case $name: not caught"
    grep "FAIL" <<< "$output" | head -5
    status=1
  fi
}
run_case rtl_no_sync --mux tests/cases/clk_pclk_mux_no_sync.sv
run_case netlist_no_sync --netlist "$work/no_sync.v"
exit $status
