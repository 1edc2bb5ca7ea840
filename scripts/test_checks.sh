#!/usr/bin/env bash
# Tests of the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

groups=${*:-floorplan reset scan divider}
stage=${STAGE:-3_2_place}
build=${BUILD:-build}
out=${TEST_OUT:-$build/checks/tests}
case_limit=${CASE_LIMIT:-10800}
openroad="openroad -no_init -no_splash -threads 4 -exit"
sta="sta -no_init -no_splash -threads 3 -exit"
final=${FINAL_STAGE:-6_final}
failures=()
passes=0
mkdir -p $out

# Run one case and expect a pass
expect_pass() {
  local name=$1
  shift
  echo "test_checks: $name, expecting a pass"
  timeout $case_limit "$@" > $out/$name.log 2>&1
  local status=$?
  local verdict=$(tail -n 1 $out/$name.log)
  if [ $status -eq 0 ] && [[ $verdict == *": PASS"* ]]; then
    echo "test_checks: ok    $name: $verdict"
    passes=$((passes + 1))
  else
    echo "test_checks: WRONG $name: status $status, $verdict (log in $out/$name.log)"
    failures+=($name)
  fi
}

# Run one case and expect a failure with a message that matches a pattern
expect_fail() {
  local name=$1 message=$2
  shift 2
  echo "test_checks: $name, expecting a failure with \"$message\""
  timeout $case_limit "$@" > $out/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qE -- "$message" $out/$name.log; then
    echo "test_checks: ok    $name: failed as expected"
    passes=$((passes + 1))
  else
    echo "test_checks: WRONG $name: status $status, $(tail -n 1 $out/$name.log) (log in $out/$name.log)"
    failures+=($name)
  fi
}

# Make a bad input, failing the case when that cannot be done
prepare() {
  local name=$1
  shift
  if ! "$@" > $out/$name.prepare.log 2>&1; then
    echo "test_checks: WRONG $name: cannot make the bad input (log in $out/$name.prepare.log)"
    failures+=($name)
    return 1
  fi
}

for group in $groups; do
  case $group in

    # Check both floorplans, then a bad setting, a moved pin, a cut chain and a turned SRAM
    floorplan)
      for level in ring_tile pequin_rms; do
        expect_pass floorplan_$level env LEVEL=$level STAGE=$stage SCAN=stitched \
          $openroad scripts/check_floorplan.tcl
      done
      expect_fail floorplan_routing_m7 "FAIL  routing layer setting: routing_layers M2 M7" \
        env LEVEL=ring_tile STAGE=$stage SETTINGS=tests/cases/ring_tile_routing_m7.tcl \
        $openroad scripts/check_floorplan.tcl
      if prepare floorplan_moved_pin env INPUT=build/ring_tile/$stage.odb OUTPUT=$out/moved_pin.odb \
          $openroad tests/cases/move_ring_pin.tcl; then
        expect_fail floorplan_moved_pin "ring_sb_in\[5\] on the south edge, expected north" \
          env LEVEL=ring_tile DATABASE=$out/moved_pin.odb $openroad scripts/check_floorplan.tcl
      fi
      if prepare floorplan_broken_chain env INPUT=build/ring_tile/$stage.odb OUTPUT=$out/broken_chain.odb \
          $openroad tests/cases/break_scan_chain.tcl; then
        expect_fail floorplan_broken_chain "FAIL  chains: .*chain 3 ends in a break" \
          env LEVEL=ring_tile DATABASE=$out/broken_chain.odb $openroad scripts/check_floorplan.tcl
      fi
      if prepare floorplan_moved_clock env INPUT=build/pequin_rms/$stage.odb OUTPUT=$out/moved_clock.odb \
          $openroad tests/cases/move_clock_pin.tcl; then
        expect_fail floorplan_moved_clock "FAIL  clock pin: clk 149.8. um from the middle of the channel" \
          env LEVEL=pequin_rms DATABASE=$out/moved_clock.odb $openroad scripts/check_floorplan.tcl
      fi
      if prepare floorplan_turned_sram env INPUT=build/pequin_rms/$stage.odb OUTPUT=$out/turned_sram.odb \
          $openroad tests/cases/turn_sram.tcl; then
        expect_fail floorplan_turned_sram "FAIL  SRAM orientation: .*in the west column faces west" \
          env LEVEL=pequin_rms DATABASE=$out/turned_sram.odb $openroad scripts/check_floorplan.tcl
      fi
      ;;

    # Simulate the reset of both netlists, then of a top synthesized with the divider flop never cleared
    reset)
      expect_pass reset_sim env OUT=$out/reset_sim scripts/reset_sim.sh
      bad=$out/divider_without_clear
      rm -rf $bad
      mkdir -p $bad/flow
      echo "test_checks: synthesizing the top with tests/cases/divider_without_clear.patch in $bad"
      if prepare reset_divider cp -r rtl $bad/ &&
          prepare reset_divider cp flow/platform.tcl flow/pequin_rms.tcl flow/synth.tcl $bad/flow/ &&
          prepare reset_divider patch -d $bad -p1 -i $PWD/tests/cases/divider_without_clear.patch &&
          prepare reset_divider env -C $bad LEVEL=pequin_rms yosys -c flow/synth.tcl; then
        expect_fail reset_divider "reset_sim: FAIL \(unknown after reset: axi_aclk[,)]" \
          env NETLIST=$bad/build/pequin_rms/1_synth.v OUT=$bad/reset_sim scripts/reset_sim.sh
      fi
      ;;

    # Shift through the tile's and the top's chains, then through a tile with chain 3 cut or inverted and a top
    # with chain 3 cut between tiles 3 and 4
    scan)
      tile_database=${TILE_DATABASE:-build/ring_tile/$stage.odb}
      top_database=${TOP_DATABASE:-build/pequin_rms/$stage.odb}
      expect_pass scan_ring_tile env DATABASE=$tile_database scripts/scan_shift.sh ring_tile
      expect_pass scan_pequin_rms env DATABASE=$top_database TILE_DATABASE=$tile_database \
        scripts/scan_shift.sh pequin_rms
      cp build/checks/scan_shift/ring_tile/ring_tile.v $out/ring_tile.v 2> /dev/null
      cp build/checks/scan_shift/pequin_rms/pequin_rms.v $out/pequin_rms.v 2> /dev/null
      for fault in break_chain_3 invert_chain_3; do
        if prepare scan_$fault sh -c "sed -f tests/cases/$fault.sed $out/ring_tile.v > $out/$fault.v &&
            ! cmp -s $out/ring_tile.v $out/$fault.v"; then
          case $fault in
            break_chain_3) message="chain 3: scan_out\[3\] never followed scan_in\[3\]" ;;
            invert_chain_3) message="chain 3: [0-9]+ flops, but the output is" ;;
          esac
          expect_fail scan_$fault "$message" env DATABASE=$out/$fault.v scripts/scan_shift.sh ring_tile
        fi
      done
      if prepare scan_break_top_chain_3 sh -c "sed -f tests/cases/break_top_chain_3.sed $out/pequin_rms.v \
          > $out/break_top_chain_3.v && ! cmp -s $out/pequin_rms.v $out/break_top_chain_3.v"; then
        expect_fail scan_break_top_chain_3 "chain 3: scan_out\[3\] never followed scan_in\[3\]" \
          env DATABASE=$out/break_top_chain_3.v TILE_DATABASE=$tile_database scripts/scan_shift.sh pequin_rms
      fi
      ;;

    # Prove the divider's two-cycle paths, then on a divider that reads the reset on every edge and on one that
    # ends a reset of both domains on the raw register reset
    divider)
      expect_pass divider_proof sh -c "make -s check-divider BUILD=$out/divider && echo 'divider_proof: PASS'"
      for fault in divider_reset_on_blocked_edge divider_raw_reset_release; do
        bad=$out/$fault
        rm -rf $bad
        mkdir -p $bad/formal $bad/rtl
        if prepare $fault sh -c "cp formal/* $bad/formal/ && cp rtl/rms_clock_*.sv $bad/rtl/ &&
            sed -i -f tests/cases/$fault.sed $bad/rtl/rms_clock_divider.sv &&
            ! cmp -s rtl/rms_clock_divider.sv $bad/rtl/rms_clock_divider.sv"; then
          expect_fail $fault "DONE \(FAIL" env -C $bad sby -f -d proof formal/divider_multicycle.sby prove
        fi
      done
      ;;

    # Time the top flat, then with a short period and with missing, renamed, dropped or cut parasitics
    flat)
      for corner in SS FF; do
        expect_pass flat_timing_$corner env BUILD=$build STAGE=$final CORNER=$corner $sta scripts/flat_timing.tcl
      done
      flat="env BUILD=$build STAGE=$final CORNER=SS"
      expect_fail flat_short_period "FAIL  setup slack: worst -" \
        $flat SDC=tests/cases/pequin_rms_short_period.sdc REPORT=$out/flat_short_period.txt $sta scripts/flat_timing.tcl
      expect_fail flat_missing_spef "FAIL \(could not run: no SPEF $out/missing.spef" \
        $flat TOP_SPEF=$out/missing.spef $sta scripts/flat_timing.tcl
      if prepare flat_renamed_pins sh -c "awk -f tests/cases/rename_spef_pins.awk $build/ring_tile/$final.spef \
          > $out/renamed_pins.spef"; then
        expect_fail flat_renamed_pins "warnings reading the parasitics, such as .*MISSING not found" \
          $flat TILE_SPEF=$out/renamed_pins.spef $sta scripts/flat_timing.tcl
      fi
      if prepare flat_dropped_nets sh -c "awk -f tests/cases/drop_spef_nets.awk $build/ring_tile/$final.spef \
          > $out/dropped_nets.spef"; then
        expect_fail flat_dropped_nets "FAIL  parasitics: [1-9][0-9]* loaded drivers without parasitics" \
          $flat TILE_SPEF=$out/dropped_nets.spef REPORT=$out/flat_dropped_nets.txt \
          STITCHED_SPEF=$out/dropped_stitched.spef $sta scripts/flat_timing.tcl
      fi
      if prepare flat_cut_spef sh -c "sed -f tests/cases/truncate_spef.sed $build/pequin_rms/$final.spef \
          > $out/cut.spef"; then
        expect_fail flat_cut_spef "stitch_spef: FAIL \(.*the last net has no \*END" \
          $flat TOP_SPEF=$out/cut.spef STITCHED_SPEF=$out/cut_stitched.spef $sta scripts/flat_timing.tcl
      fi
      ;;

    # Measure the clocks of the tile alone and of the top flat, then with a lower limit, a slow clock buffer
    # in the tile and before one tile copy, and a missing netlist
    clocks)
      for level in ring_tile pequin_rms; do
        for corner in SS FF; do
          expect_pass clocks_${level}_$corner env BUILD=$build STAGE=$final LEVEL=$level CORNER=$corner \
            $sta scripts/clock_checks.tcl
        done
      done
      tile="env BUILD=$build STAGE=$final LEVEL=ring_tile CORNER=SS"
      expect_fail clocks_insertion_limit "FAIL  ring_clk insertion: .*limit 150 ps" \
        $tile TILE_INSERTION_LIMIT=150 REPORT=$out/clocks_insertion_limit.txt $sta scripts/clock_checks.tcl
      if prepare clocks_slow_leaf python3 tests/cases/slow_clock_driver.py $build/ring_tile/$final.v \
          $out/slow_leaf.v '\ring_sb_out[0]$_DFF_P_'; then
        expect_fail clocks_slow_leaf "FAIL  skew within the tile: worst" \
          $tile TILE_NETLIST=$out/slow_leaf.v REPORT=$out/clocks_slow_leaf.txt $sta scripts/clock_checks.tcl
      fi
      if prepare clocks_slow_tile python3 tests/cases/slow_clock_driver.py $build/pequin_rms/$final.v \
          $out/slow_tile.v u_tile_3 --pin clk; then
        expect_fail clocks_slow_tile "FAIL  skew between neighbouring tiles: .*u_tile_3" \
          env BUILD=$build STAGE=$final CORNER=SS TOP_NETLIST=$out/slow_tile.v REPORT=$out/clocks_slow_tile.txt \
          STITCHED_SPEF=$out/slow_tile_stitched.spef $sta scripts/clock_checks.tcl
      fi
      expect_fail clocks_missing_netlist "FAIL \(could not run: no netlist $out/missing.v" \
        $tile TILE_NETLIST=$out/missing.v $sta scripts/clock_checks.tcl
      ;;

    # Count the flavours of both final databases, then of a tile turned to SLVT and of a missing database
    cells)
      for level in ring_tile pequin_rms; do
        expect_pass cells_$level env LEVEL=$level SCOPE=cells DATABASE=$build/$level/$final.odb \
          $openroad scripts/check_floorplan.tcl
      done
      if prepare cells_slvt env INPUT=$build/ring_tile/$final.odb OUTPUT=$out/slvt.odb \
          $openroad tests/cases/swap_to_slvt.tcl; then
        expect_fail cells_slvt "FAIL  SLVT share: 100.0 %" \
          env LEVEL=ring_tile SCOPE=cells DATABASE=$out/slvt.odb $openroad scripts/check_floorplan.tcl
      fi
      expect_fail cells_missing_database "FAIL \(could not run: no database $out/missing.odb" \
        env LEVEL=ring_tile SCOPE=cells DATABASE=$out/missing.odb $openroad scripts/check_floorplan.tcl
      ;;

    # Check the tile's hand-off views against the top's sign-off, then with another Liberty in that report, an
    # edited copy and no report
    views)
      views=$build/views/ring_tile
      report=$build/signoff/pequin_rms/report.json
      tile_views="ring_tile.lef=$build/ring_tile/ring_tile.lef"
      signed_off="--signed-off $build/ring_tile/ring_tile.lef"
      for corner in SS TT FF; do
        tile_views="$tile_views ring_tile_$corner.lib=$build/ring_tile/ring_tile_$corner.lib"
        signed_off="$signed_off --signed-off $build/ring_tile/ring_tile_$corner.lib"
      done
      manifest="python3 flow/views_manifest.py"
      expect_pass views_ring_tile $manifest $views --report $report $signed_off $tile_views \
        --output $out/views_ring_tile.txt
      if prepare views_other_tile_liberty sh -c "sed -f tests/cases/views_other_tile_liberty.sed $report \
          > $out/other_tile_liberty.json && ! cmp -s $report $out/other_tile_liberty.json"; then
        expect_fail views_other_tile_liberty "ring_tile_SS.lib differs from what sign-off of .* read \(000000000000\)" \
          $manifest $views --report $out/other_tile_liberty.json $signed_off $tile_views \
          --output $out/views_other_tile_liberty.txt
      fi
      edited=$out/views_edited
      rm -rf $edited
      mkdir -p $edited
      if prepare views_edited_liberty sh -c "cp $views/ring_tile.lef $views/ring_tile_TT.lib $views/ring_tile_FF.lib \
          $edited/ && sed -f tests/cases/views_edited_liberty.sed $views/ring_tile_SS.lib > $edited/ring_tile_SS.lib &&
          ! cmp -s $views/ring_tile_SS.lib $edited/ring_tile_SS.lib"; then
        expect_fail views_edited_liberty "ring_tile_SS.lib differs from its source" \
          $manifest $edited --report $report $signed_off $tile_views --output $out/views_edited_liberty.txt
      fi
      expect_fail views_missing_report "FAIL \(could not run: no sign-off report $out/missing.json" \
        $manifest $views --report $out/missing.json $signed_off $tile_views --output $out/views_missing_report.txt
      ;;

    # Run the bench on the RTL with each deliberate bug from tests/cases, each to fail in at least one test, then
    # a bench whose mesh model returns SRSP credits late, which the mesh port check must catch.
    # The divider's bug is the reset group's case, and the workload's the workload group's.
    bench)
      for patch in tests/cases/*.patch; do
        name=$(basename $patch .patch)
        [ $name = divider_without_clear ] && continue
        [ $name = workload_one_lane ] && continue
        [ $name = mesh_srsp_credit_late ] && continue
        expect_fail bench_$name "^[a-z_]+ +FAIL " env RTL_PATCH=$patch tb/run_bench.sh
      done
      bad=$out/mesh_srsp_credit_late
      rm -rf $bad
      mkdir -p $bad
      if prepare bench_mesh_srsp_credit_late sh -c "cp -r tb $bad/ && ln -s $PWD/rtl $bad/rtl &&
          patch -s -d $bad -p1 -i $PWD/tests/cases/mesh_srsp_credit_late.patch"; then
        expect_fail bench_mesh_srsp_credit_late "^[a-z_]+ +FAIL .*mesh rule 1: SRSP credit not back" \
          env BENCH_BUILD=build $bad/tb/run_bench.sh
      fi
      ;;

    # Add both levels' drops at 1.25 times, then with a hot spot in the tile, a cut line, a drop list with its
    # header alone, the top's tile copies under other names and a missing folder
    ir)
      tile_ir=$build/signoff/ring_tile/ir
      top_ir=$build/signoff/pequin_rms/ir
      ir="${PYTHON_EXE:-python3} scripts/ir_scaled.py"
      expect_pass ir_scaled env TILE_IR=$tile_ir TOP_IR=$top_ir REPORT=$out/ir_scaled.txt $ir
      rm -rf $out/ir_hot_spot $out/ir_cut_line $out/ir_header_only $out/ir_tiles_renamed
      if prepare ir_hot_spot sh -c "mkdir -p $out/ir_hot_spot && cp $tile_ir/*.log $tile_ir/VSS.voltage.csv \
          $out/ir_hot_spot/ && awk -f tests/cases/ir_hot_spot.awk $tile_ir/VDD.voltage.csv \
          > $out/ir_hot_spot/VDD.voltage.csv"; then
        expect_fail ir_hot_spot "FAIL  VDD: .*, 4\.[0-9]+% at 1\.25 times, limit 3\.0%" \
          env TILE_IR=$out/ir_hot_spot TOP_IR=$top_ir REPORT=$out/ir_hot_spot.txt $ir
      fi
      if prepare ir_cut_line sh -c "mkdir -p $out/ir_cut_line && cp $tile_ir/*.log $tile_ir/VDD.voltage.csv \
          $out/ir_cut_line/ && sed -f tests/cases/ir_cut_line.sed $tile_ir/VSS.voltage.csv \
          > $out/ir_cut_line/VSS.voltage.csv"; then
        expect_fail ir_cut_line "FAIL \(could not run: unparsed line 1000 of $out/ir_cut_line/VSS.voltage.csv" \
          env TILE_IR=$out/ir_cut_line TOP_IR=$top_ir REPORT=$out/ir_cut_line.txt $ir
      fi
      if prepare ir_header_only sh -c "mkdir -p $out/ir_header_only && cp $tile_ir/*.log $tile_ir/VSS.voltage.csv \
          $out/ir_header_only/ && sed -f tests/cases/ir_header_only.sed $tile_ir/VDD.voltage.csv \
          > $out/ir_header_only/VDD.voltage.csv"; then
        expect_fail ir_header_only "FAIL \(could not run: no nodes in $out/ir_header_only/VDD.voltage.csv" \
          env TILE_IR=$out/ir_header_only TOP_IR=$top_ir REPORT=$out/ir_header_only.txt $ir
      fi
      if prepare ir_tiles_renamed sh -c "mkdir -p $out/ir_tiles_renamed && cp $top_ir/*.log $top_ir/VSS.voltage.csv \
          $out/ir_tiles_renamed/ && sed -f tests/cases/ir_tiles_renamed.sed $top_ir/VDD.voltage.csv \
          > $out/ir_tiles_renamed/VDD.voltage.csv"; then
        expect_fail ir_tiles_renamed "FAIL \(could not run: 0 nodes of tile copies in the VDD node list" \
          env TILE_IR=$tile_ir TOP_IR=$out/ir_tiles_renamed REPORT=$out/ir_tiles_renamed.txt $ir
      fi
      expect_fail ir_missing_folder "FAIL \(could not run: no file $out/missing_ir/VDD.log" \
        env TILE_IR=$out/missing_ir TOP_IR=$top_ir REPORT=$out/ir_missing_folder.txt $ir
      ;;

    # Compare sign-off's bump feed points with the grid's, then with a moved point, a cut line and no grid file
    bumps)
      bumps="${PYTHON_EXE:-python3} scripts/check_bumps.py"
      generated=$build/pequin_rms/bump_sources.toml
      expect_pass bumps env GENERATED=$generated $bumps
      if prepare bumps_moved_point sh -c "sed -f tests/cases/bumps_moved_point.sed signoff/pequin_rms.toml \
          > $out/bumps_moved_point.toml"; then
        expect_fail bumps_moved_point "FAIL  VDD: configured points up to 27\.290 um off" \
          env GENERATED=$generated CONFIGURED=$out/bumps_moved_point.toml $bumps
      fi
      if prepare bumps_cut_line sh -c "sed -f tests/cases/bumps_cut_line.sed signoff/pequin_rms.toml \
          > $out/bumps_cut_line.toml"; then
        expect_fail bumps_cut_line "FAIL \(could not run: unparsed line [0-9]+ of $out/bumps_cut_line.toml" \
          env GENERATED=$generated CONFIGURED=$out/bumps_cut_line.toml $bumps
      fi
      expect_fail bumps_missing_grid "FAIL \(could not run: no file $out/missing/bump_sources.toml" \
        env GENERATED=$out/missing/bump_sources.toml $bumps
      ;;

    # Measure the workload's slots and lookups, then a workload that uses one lane at the inner tiles
    workload)
      expect_pass workload_activity env OUT=$out/workload scripts/workload_activity.sh
      expect_fail workload_one_lane "FAIL  tile 3 inserts: 1.000 southbound and 0.000 northbound" \
        env OUT=$out/workload_one_lane BENCH_PATCH=tests/cases/workload_one_lane.patch scripts/workload_activity.sh
      ;;

    *)
      echo "test_checks: FAIL (no group $group; the groups are floorplan, reset, scan, divider, flat, clocks, cells, views, bench, ir, bumps and workload)"
      exit 1
      ;;
  esac
done

# Give the verdict
if [ ${#failures[@]} -ne 0 ]; then
  echo "test_checks: FAIL (${#failures[@]} wrong: ${failures[*]}; $passes as expected)"
  exit 1
fi
echo "test_checks: PASS ($passes cases as expected)"
