#!/usr/bin/env bash
# Four-state reset simulation of the top level
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/pequin_rms/1_synth.v}
tile_netlist=${TILE_NETLIST:-build/ring_tile/1_synth.v}
out=${OUT:-build/checks/reset_sim}
kit=${FLOW_HOME:-}/platforms/asap7/verilog
time_limit=${TIME_LIMIT:-600}

fail() {
  echo "reset_sim: FAIL ($*)"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models="$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in $netlist $tile_netlist; do
  [ -f "$file" ] || fail "no netlist $file, make top-synth and tile-synth write them"
done
for file in $kit/fakeram_256x64.v $kit_models scripts/reset_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p $out

# Check that the netlists hold the top and the tile it instantiates
grep -q '^module pequin_rms(' $netlist || fail "no module pequin_rms in $netlist"
grep -q '^module ring_tile(' $tile_netlist || fail "no module ring_tile in $tile_netlist"
tiles=$(grep -cE '^\s*ring_tile ' $netlist)
[ "$tiles" -eq 8 ] || fail "$netlist instantiates $tiles tiles, not 8"
echo "reset_sim: top netlist $netlist with $tiles tiles of $tile_netlist"

# Make cell models of every threshold flavour from the kit's RVT models
# The kit ships RVT models only, so the LVT and SLVT names are copies with the primitives left out. Each flop
# and latch output gets a 10 ps delay, so that data launched on a clock edge cannot reach a flop behind a
# clock gate before the gated edge does.
models=""
for flavour in R L SL; do
  file=$out/cells_$flavour.v
  cat $kit_models |
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > $file.all
  if [ $flavour = R ]; then
    mv $file.all $file
  else
    sed -e '/^primitive/,/^endprimitive/d' $file.all > $file
    rm $file.all
  fi
  models="$models -l $file"
done
delayed=$(grep -c 'buf #0.01' $out/cells_R.v)
[ "$delayed" -ge 20 ] || fail "found only $delayed flop outputs to delay in the kit's models"

# Copy the kit's SRAM model for Icarus
# Icarus cannot parse the edge-sensitive path in the model's specify block, so the block is cut. The model
# also ORs each write into the word, which keeps an unknown word unknown, so writes take the whole word as
# the SRAM does.
sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
  $kit/fakeram_256x64.v > $out/fakeram_256x64.v
grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x64.v || fail "the SRAM model's write was not found"

# Compile
# The kit's sequential models have edge paths under ifnone, which Icarus skips with its specify blocks, so
# those notes are harmless and only counted.
echo "reset_sim: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o $out/reset_tb.vvp -s reset_tb scripts/reset_tb.sv $netlist $tile_netlist \
  -l $out/fakeram_256x64.v $models > $out/compile.log 2>&1
status=$?
harmless='ifnone with an edge-sensitive path'
echo "reset_sim: $(grep -cE "$harmless" $out/compile.log) harmless notes from Icarus"
problems=$(grep -vE "$harmless" $out/compile.log | grep -iE 'error|sorry|assert' | sort -u)
[ $status -ne 0 ] && [ -z "$problems" ] && problems=$(grep -vE "$harmless" $out/compile.log | tail -n 5)
if [ $status -ne 0 ] || [ -n "$problems" ]; then
  echo "$problems" | head -n 20 | sed 's/^/reset_sim: icarus: /'
  fail "Icarus cannot compile the netlists, log in $out/compile.log"
fi

# Run the reset sequence
echo "reset_sim: simulating, log in $out/sim.log"
start=$(date +%s)
timeout $time_limit vvp -n $out/reset_tb.vvp 2>&1 | tee $out/sim.log |
  grep --line-buffered '^reset_sim:' | grep --line-buffered -vE '^reset_sim: (PASS|FAIL)'
status=${PIPESTATUS[0]}
echo "reset_sim: simulated for $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, log in $out/sim.log"
echo "reset_sim: $(grep -c '^warning: ce_in=1' $out/sim.log) SRAM accesses with an unknown address or write enable"
verdict=$(grep -E '^reset_sim: (PASS|FAIL)' $out/sim.log | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, log in $out/sim.log"
echo "$verdict"
[[ $verdict == "reset_sim: PASS"* ]] || exit 1
