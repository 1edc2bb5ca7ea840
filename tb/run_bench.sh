#!/bin/bash
# Top-level testbench build and runs
set -u
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build}
out=$build/tb
jobs=${JOBS:-2}
tests_all="mixed reserve same_set rsp_flood evict_race tracker_full eject_full ecc bist counters resets workload ring_reset axi_reset"
tests=${*:-$tests_all}

# Build against a patched copy of the RTL when RTL_PATCH names one, so that a
# bad case from tests/cases can be seen to fail
rtl_dir=rtl
if [ -n "${RTL_PATCH:-}" ]; then
  out=$build/tb_patched
  rtl_dir=$out/rtl
  rm -rf $rtl_dir
  mkdir -p $out
  cp -r rtl $rtl_dir
  echo "applying $RTL_PATCH to a copy of the RTL in $rtl_dir"
  if ! patch -s -d $out -p1 -i "$PWD/$RTL_PATCH"; then
    echo "patch $RTL_PATCH does not apply"
    exit 1
  fi
fi

# Collect the RTL with its package first, and the bench with any probes that PROBE names
rtl="$rtl_dir/rms_pkg.sv $(ls $rtl_dir/*.sv | grep -v rms_pkg.sv | tr '\n' ' ')"
bench="tb/rms_tb_pkg.sv tb/rms_tb_agents.sv tb/rms_tb_mesh.sv tb/rms_tb_axi.sv tb/rms_ref_model.sv tb/pequin_rms_tb.sv"
bench="$bench ${PROBE:-}"

# Write plain models of the kit cells and the SRAM that the RTL instantiates.
# The latch is written the way sign-off writes it, with a nonblocking assignment
# so that it opens after the flops on the same edge. The kit's SRAM model ORs
# each write into the word, so it is not used.
mkdir -p $out
cat > $out/models.sv <<'MODELS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always @(edge CLK or edge ENA or edge SE) begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end
  assign GCLK = CLK & enabled;
endmodule

module BUFx4_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
  logic [63:0] memory [256];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
MODELS
if [ -z "${NOBUILD:-}" ]; then
  echo "building into $out"
  start=$(date +%s)
  rm -rf $out/obj
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 \
      --top-module pequin_rms_tb --Mdir $out/obj -o bench -j $jobs \
      $rtl $out/models.sv $bench > $out/build.log 2>&1; then
    grep -m 5 '%Error' $out/build.log
    echo "build failed, see $out/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# Run each test and print its verdict
failed=0
total_start=$(date +%s.%N)
for name in $tests; do
  start=$(date +%s.%N)
  $out/obj/bench +verilator+seed+1 +test=$name ${PLUSARGS:-} +period_ns=0.943 > $out/run.$name.log 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' $out/run.$name.log | grep -v '^FIGURE' | tail -n 1)
  figures=$(grep '^FIGURE' $out/run.$name.log | grep -v cycles | sed 's/^FIGURE //' | tr '\n' ' ')
  if grep -q 'BENCH FAIL' $out/run.$name.log || [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    printf '%-13s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' $out/run.$name.log)"
  else
    printf '%-13s PASS %6.1f s  %s\n' "$name" "$seconds" "$figures"
  fi
done
printf 'total %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
