#!/bin/bash
# Top timing ECO, on the routed database or on the clock tree database
#
# Sign-off of the fourth pass read the misses that the ECO stage's new route of every net leaves: hold at FF down
# to -22.0 ps on 204 endpoints, setup -18.6 ps at SS on 2, slew up to 432.7 ps on 53 pins, port registers up to
# 54.8 ps from the mean clock arrival against 47.15 ps, and clock slew up to 166.9 ps at TT on 37 pins. This stage
# mends them on that database and routes only the nets that it touches, so that the rest of the wiring, and the
# timing that sign-off read on it, stays as it is.
#
# With ECO_SOURCE=placed the same probes and edits run at the end of the clock tree stage (flow/top_cts_balance.tcl),
# on the tree database with the wires of a global route, one corner a probe as sign-off times them, while the cells
# can still be placed: on the routed database of the kept clock run, 1,820 of the 3,567 delay cells that the hold
# probes asked for found no site in the channel between the SRAM columns. That run chooses no threshold flavour
# swaps, legalizes the new cells and writes the tree database again, and the route stage then routes it.
set -euo pipefail

threads=${THREADS:-8}
build=build/$LEVEL
source_kind=${ECO_SOURCE:-routed}
case $source_kind in
  routed) work=$build/timing_eco ;;
  placed) work=$build/cts_eco ;;
  *) echo "timing_eco: unknown ECO_SOURCE $source_kind"; exit 1 ;;
esac
rm -rf "$work" "$build/reports/timing_eco_drc.rpt"
mkdir -p "$work" "$build/reports"
export ECO_SOURCE=$source_kind

# Run one step of flow/top_timing_eco_step.tcl
step() {
  echo "timing_eco: step $1"
  if ! ECO_STEP=$1 openroad -no_init -no_splash -threads "$threads" -exit flow/top_timing_eco_step.tcl \
      > "$work/$1.log" 2>&1; then
    tail -n 30 "$work/$1.log"
    echo "timing_eco: step $1 failed"
    exit 1
  fi
}

# Run one probe: corner, mode, task, margin in ps, cell, most cells or parts, database
probe() {
  local name=$3_$2_$1
  echo "timing_eco: probe $name"
  if ! ECO_CORNER=$1 ECO_MODE=$2 ECO_TASK=$3 ECO_MARGIN=$4 ECO_CELL=$5 ECO_LIMIT=$6 ECO_DATABASE=$7 \
      ECO_SPEF=$work/input.spef ECO_LIBERTY=$work/liberty ECO_OUTPUT=$work/$name.txt \
      openroad -no_init -no_splash -threads 1 -exit flow/top_timing_eco_probe.tcl > "$work/$name.log" 2>&1; then
    tail -n 30 "$work/$name.log"
    echo "timing_eco: probe $name failed"
    return 1
  fi
}

# Mend the clock gates in copies of the kit's sequential Liberty, for the probes
# A clock gate whose ENA or SE is held at 1 passes no rising edge in the kit's views, because the condition on its
# falling arc disables its default arc, so the test modes would leave the registers behind the gates untimed.
# Sign-off times them, and reads the views with that condition removed, as the probes do.
mkdir -p "$work/liberty"
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$file" > "$work/liberty/${file##*/}"
done

# Extract the routed wires and apply the final stage's threshold swaps, or estimate the tree database's wires by a
# global route
if [ "$source_kind" = routed ]; then
  step extract
else
  step estimate
fi
step apply

# Probe the port registers' clock arrivals at SS and the clock slew at TT
# The project's clock check holds port registers within 40 ps of the mean arrival, inside sign-off's window of 5%
# of the period (47.15 ps), and sign-off's clock slew limit is 60 ps at TT. The margins leave 10 ps of the port
# registers' window and 15 ps of the slew limit for the routed wires.
probe SS func port_skew 30 BUFx2_ASAP7_75t_L 4 "$work/swapped.odb" &
skew=$!
probe TT func clock_slew 45 HB1xp67_ASAP7_75t_R 8 "$work/swapped.odb" &
slew=$!
wait $skew
wait $slew
mv "$work/port_skew_func_SS.txt" "$work/port_skew.txt"
mv "$work/clock_slew_func_TT.txt" "$work/clock_slew.txt"
step clock

# Probe hold in every mode at every corner, on the clock edits
# The margin is the route stage's 10 ps. At most four probes run side by side, for memory.
pids=()
for corner in FF TT SS; do
  for mode in func shift capture; do
    probe $corner $mode hold 10 HB1xp67_ASAP7_75t_R 8 "$work/clocked.odb" &
    pids+=($!)
    if [ ${#pids[@]} -ge 4 ]; then
      wait "${pids[0]}"
      pids=("${pids[@]:1}")
    fi
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Repair, route the touched nets and time the result, or legalize the new cells of the tree database
step repair
if [ "$source_kind" = routed ]; then
  step measure
  cat "$work/summary.txt" "$work/repair.txt"
  echo "timing_eco: wrote $build/5_3_timing_eco.odb"
else
  cat "$work/summary.txt" "$work/repair.txt"
  echo "timing_eco: wrote $build/4_cts.odb"
fi
