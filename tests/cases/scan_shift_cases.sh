#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Each case spoils one chain of a good netlist or chain list, and the scan
# shift check must fail on exactly that chain.
netlist=""
database=""
chains="build/chert_dll/scan_chains.txt"
work="build/scan_shift_cases"
while [ $# -gt 0 ]; do
  case "$1" in
    --db) database=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: tests/cases/scan_shift_cases.sh (--db FILE | --netlist FILE) [--chains FILE] [--work DIR]"; exit 1 ;;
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
if [ ! -s "$netlist" ] || [ ! -s "$chains" ]; then
  echo "scan shift cases: netlist or chain list missing"
  exit 1
fi

# BYPASSED FLOP
# The 101st flop of chain 5 takes its scan input from the one before the
# 100th, so the chain is one flop short in the netlist.
python3 - "$netlist" "$chains" "$work/bypassed_flop.v" <<'TEXT'
import re, sys
netlist, chains, out = sys.argv[1:]
flops, chain = [], None
for line in open(chains):
    if line.startswith("chain "):
        chain = int(line.split()[1])
    elif line.startswith("  ") and chain == 5:
        flops.append(line.strip().replace("\\", ""))
skipped, taker = flops[99], flops[100]
text = open(netlist).read()
def block(name):
    match = re.search(r"\n SDFH\w+ \\?" + re.escape(name) + r" +\(.*?\);", text, re.S)
    if not match:
        sys.exit("scan shift cases: " + name + " not in the netlist")
    return match
source = re.search(r"\.SI\(([^)]*)\)", block(skipped).group(0)).group(1)
taker_block = block(taker)
spoiled = re.sub(r"\.SI\([^)]*\)", ".SI(" + source + ")", taker_block.group(0))
open(out, "w").write(text[:taker_block.start()] + spoiled + text[taker_block.end():])
TEXT

# MOVED FLOP
# The last flop of chain 5 is listed at the head of chain 6, so both chain
# lengths are wrong while every flop is still listed once.
awk '
  /^  / && current == 5 { if (held != "") print held; held = $0; next }
  /^chain / {
    current = $2
    if (current == 5) $6 = $6 - 1
    if (current == 6) { $6 = $6 + 1; print; print held; next }
  }
  { print }
' "$chains" > "$work/moved_flop.txt"

status=0
run_case() {
  local name=$1 expected=$2
  shift 2
  local output
  output="$(scripts/scan_shift.sh "$@" --work "$work/$name" 2>&1)"
  if [ $? -ne 0 ] && grep -q "^SCAN SHIFT FAIL: $expected" <<< "$output"; then
    echo "case $name: fails on ${expected%% is*}"
  else
    echo "case $name: not caught"
    grep "FAIL" <<< "$output" | head -5
    status=1
  fi
}
run_case bypassed_flop "chain 5 is listed with" --netlist "$work/bypassed_flop.v" --chains "$chains"
run_case moved_flop "chain 5 is listed with" --netlist "$netlist" --chains "$work/moved_flop.txt"
exit $status
