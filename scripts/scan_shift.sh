#!/usr/bin/env bash
# Scan shift simulation of a final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
stage=${STAGE:-6_final}
database=${DATABASE:-build/$level/$stage.odb}
tile_database=${TILE_DATABASE:-build/ring_tile/$stage.odb}
out=build/checks/scan_shift/$level
kit=${FLOW_HOME:-}/platforms/asap7/verilog
time_limit=${TIME_LIMIT:-$([ "$level" = pequin_rms ] && echo 7200 || echo 1800)}

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

# Check the tools and inputs
case $level in
  ring_tile|pequin_rms) ;;
  *) fail "give the level, ring_tile or pequin_rms" ;;
esac
for tool in iverilog vvp openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models="$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/stdcell/empty.v"
inputs="$database scripts/scan_shift_tb.sv $kit/fakeram_256x64.v $kit_models"
[ $level = pequin_rms ] && inputs="$inputs $tile_database"
for file in $inputs; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p $out

# Write a netlist of a database, or take a netlist as it is
netlist_of() {
  local source=$1 target=$2
  if [[ $source == *.v ]]; then
    cp "$source" $target
  else
    echo "scan_shift: writing the netlist of $source"
    printf 'read_db %s\nwrite_verilog %s\n' "$source" $target > $out/write_netlist.tcl
    openroad -no_init -no_splash -threads 4 -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 ||
      fail "cannot write the netlist of $source, log in $out/write_netlist.log"
  fi
}
netlist_of "$database" $out/$level.v
netlists=$out/$level.v
if [ $level = pequin_rms ]; then
  netlist_of "$tile_database" $out/ring_tile.v
  netlists="$netlists $out/ring_tile.v"
fi

# Count the scan flops, each tile's once for every instance
count_flops() {
  grep -cE '^\s*SDF[A-Za-z0-9_]+ ' "$1"
}
flops=$(count_flops $out/$level.v)
if [ $level = pequin_rms ]; then
  tiles=$(grep -cE '^\s*ring_tile ' $out/$level.v)
  flops=$(( flops + tiles * $(count_flops $out/ring_tile.v) ))
  echo "scan_shift: $tiles tiles in the top's chains"
fi
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"
echo "scan_shift: $flops scan flops in $netlists"

# Make cell models of every threshold flavour from the kit's RVT models
# The kit ships RVT models only, so the LVT and SLVT names are copies with the primitives left out. Each flop
# and latch output gets a 10 ps delay, so that data launched on a clock edge cannot reach the next flop before
# that edge does, however many zero-delay buffers and gates the clock passes.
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

# Copy the kit's SRAM model without the specify block that Icarus cannot parse
sed -e '/^ *specify/,/^ *endspecify/d' $kit/fakeram_256x64.v > $out/fakeram_256x64.v

# Compile
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DDUT=$level -Pscan_shift_tb.FLOPS=$flops -o $out/scan_shift.vvp -s scan_shift_tb \
  scripts/scan_shift_tb.sv $netlists -l $out/fakeram_256x64.v $models > $out/compile.log 2>&1
status=$?
# The kit's sequential models have edge paths under ifnone, which Icarus skips with its specify blocks.
problems=$(grep -v 'ifnone with an edge-sensitive path' $out/compile.log | grep -iE 'error|sorry|assert' | sort -u)
[ $status -ne 0 ] && [ -z "$problems" ] && problems=$(grep -v 'ifnone with an edge' $out/compile.log | tail -n 5)
if [ $status -ne 0 ] || [ -n "$problems" ]; then
  echo "$problems" | head -n 20 | sed 's/^/scan_shift: icarus: /'
  fail "Icarus cannot compile the netlist, log in $out/compile.log"
fi

# Shift
echo "scan_shift: simulating, log in $out/sim.log"
start=$(date +%s)
timeout $time_limit vvp -n $out/scan_shift.vvp 2>&1 | tee $out/sim.log |
  grep --line-buffered '^scan_shift:' | grep --line-buffered -vE '^scan_shift: (PASS|FAIL)'
status=${PIPESTATUS[0]}
echo "scan_shift: simulated for $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, log in $out/sim.log"
verdict=$(grep -E '^scan_shift: (PASS|FAIL)' $out/sim.log | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, log in $out/sim.log"
echo "$verdict"
[[ $verdict == "scan_shift: PASS"* ]] || exit 1
