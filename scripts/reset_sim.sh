#!/usr/bin/env bash
# Four-state reset simulation of the top level
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-designs/pequin_rms.json}
out=build/checks/reset_sim
kit=${FLOW_HOME:-}/platforms/asap7/verilog
time_limit=${TIME_LIMIT:-600}

fail() {
  echo "reset_sim: FAIL ($*)"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$design" $kit/fakeram_256x64.v $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v scripts/reset_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p $out

# List the RTL of the design
rtl=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
if design.get("top") != "pequin_rms":
    sys.exit("top is %s, not pequin_rms" % design.get("top"))
print(" ".join(design["files"]))
' "$design") || fail "cannot read the file list of $design"
for file in $rtl; do
  [ -f "$file" ] || fail "no file $file listed in $design"
done
echo "reset_sim: $(echo $rtl | wc -w) RTL files from $design"

# Copy the kit's SRAM model for Icarus
# Icarus cannot parse the edge-sensitive path in the model's specify block, so the block is cut. The model
# also ORs each write into the word, which keeps an unknown word unknown, so writes take the whole word as
# the SRAM does.
sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  $kit/fakeram_256x64.v > $out/fakeram_256x64.v
grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x64.v || fail "the SRAM model's write was not found"

# Compile, reading the clock gate and buffer from the kit's cell models
# Two of Icarus's notes are harmless and only counted. The kit's sequential models have edge paths under ifnone,
# which Icarus skips with its specify blocks, and a constant select in an always_comb block only widens the
# block's sensitivity.
echo "reset_sim: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o $out/reset_tb.vvp -s reset_tb scripts/reset_tb.sv $rtl $out/fakeram_256x64.v \
  -l $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  > $out/compile.log 2>&1
status=$?
harmless='ifnone with an edge-sensitive path|constant selects in always_\* processes are not fully supported'
echo "reset_sim: $(grep -cE "$harmless" $out/compile.log) harmless notes from Icarus"
problems=$(grep -vE "$harmless" $out/compile.log | grep -iE 'error|sorry|assert' | sort -u)
[ $status -ne 0 ] && [ -z "$problems" ] && problems=$(grep -vE "$harmless" $out/compile.log | tail -n 5)
if [ $status -ne 0 ] || [ -n "$problems" ]; then
  echo "$problems" | sed 's/^/reset_sim: icarus: /'
  where=$(echo "$problems" | grep -oE '^[^: ]+:[0-9]+' | sort -u | paste -sd ' ')
  fail "Icarus cannot compile the RTL at ${where:-an unknown place}, log in $out/compile.log"
fi

# Run the reset sequence
echo "reset_sim: simulating, log in $out/sim.log"
timeout $time_limit vvp -n $out/reset_tb.vvp 2>&1 | tee $out/sim.log | grep --line-buffered '^reset_sim:'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, log in $out/sim.log"
verdict=$(grep -E '^reset_sim: (PASS|FAIL)' $out/sim.log | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, log in $out/sim.log"
[[ $verdict == "reset_sim: PASS"* ]] || exit 1
