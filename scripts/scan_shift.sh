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
for tool in verilator make c++ openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models="$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/stdcell/empty.v"
inputs="$database scripts/scan_shift_tb.sv scripts/scan_shift_udp.sv $kit/fakeram_256x64.v $kit_models"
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
# Verilator updates the kit's table primitives at once, so that a flop on a late clock leaf took its neighbour's
# new value on the same edge. The tables are therefore dropped, and their instances take a name and become the
# modules of scan_shift_udp.sv. The kit ships RVT models only, so the LVT and SLVT cells are renamed copies.
cat $kit_models | awk '
  /^primitive/ { table = 1 }
  !table && /^[ \t]*altos_[a-z0-9_]+ *\(/ { sub(/altos_[a-z0-9_]+/, "& u_table_" NR) }
  !table { print }
  /^endprimitive/ { table = 0 }' > $out/cells_R.v
for flavour in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $out/cells_R.v > $out/cells_$flavour.v
done
tables=$(grep -cE '^\s*altos_[a-z0-9_]+ u_table_' $out/cells_R.v)
[ "$tables" -ge 20 ] || fail "found only $tables table primitives to replace in the kit's models"
grep -q '^primitive' $out/cells_R.v && fail "a table primitive is left in $out/cells_R.v"

# Compile on 4 threads at most, without tuning for this machine
threads=${SCAN_THREADS:-4}
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "SCAN_THREADS must be 1 to 4"
verilate="verilator --timescale 1ns/1ps -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
models="scripts/scan_shift_udp.sv -v $kit/fakeram_256x64.v -v $out/cells_R.v -v $out/cells_L.v -v $out/cells_SL.v"
echo "scan_shift: compiling with $(verilator --version | head -n 1), $threads threads"
start=$(date +%s)

# Check a compile log and stop on its errors
check_compile() {
  local status=$1 log=$2 product=$3
  local problems=$(grep -E '^%Error' $log | sort -u)
  if [ $status -ne 0 ] || [ -n "$problems" ] || [ ! -f $product ]; then
    [ -n "$problems" ] || problems=$(tail -n 5 $log)
    echo "$problems" | head -n 20 | sed 's/^/scan_shift: verilator: /'
    fail "Verilator cannot compile the netlist, log in $log"
  fi
}

# Compile the tile once into a library for the top's eight instances
# Compiled flat, with eight copies of the tile, the top took over nine minutes. Each instance of the library
# keeps its own state, and its wrapper passes the top's signals on every clock edge.
design=$out/$level.v
if [ $level = pequin_rms ]; then
  library=$out/ring_tile_library
  key=$( (verilator --version; echo $verilate; cat $out/ring_tile.v scripts/scan_shift_udp.sv $out/cells_*.v) |
    sha256sum | cut -d' ' -f1)
  if [ -f $library/libring_tile.a ] && [ "$(cat $library/key 2> /dev/null)" = "$key" ]; then
    echo "scan_shift: the tile library in $library is up to date"
  else
    rm -rf $library
    $verilate --cc --build --lib-create ring_tile --top-module ring_tile --Mdir $library \
      $out/ring_tile.v $models > $out/compile_ring_tile.log 2>&1
    check_compile $? $out/compile_ring_tile.log $library/libring_tile.a
    echo $key > $library/key
  fi
  design="$design $library/ring_tile.sv $PWD/$library/libring_tile.a"
fi

# Compile the testbench with the netlist
rm -rf $out/obj
$verilate --binary --timing --threads 1 --top-module scan_shift_tb -DDUT=$level -GFLOPS=$flops \
  --Mdir $out/obj -o scan_shift scripts/scan_shift_tb.sv $design $models > $out/compile.log 2>&1
check_compile $? $out/compile.log $out/obj/scan_shift
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift
echo "scan_shift: simulating, log in $out/sim.log"
start=$(date +%s)
timeout $time_limit $out/obj/scan_shift 2>&1 | tee $out/sim.log |
  grep --line-buffered '^scan_shift:' | grep --line-buffered -vE '^scan_shift: (PASS|FAIL)'
status=${PIPESTATUS[0]}
echo "scan_shift: simulated for $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "the simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, log in $out/sim.log"
verdict=$(grep -E '^scan_shift: (PASS|FAIL)' $out/sim.log | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, log in $out/sim.log"
echo "$verdict"
[[ $verdict == "scan_shift: PASS"* ]] || exit 1
