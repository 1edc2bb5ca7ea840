#!/bin/bash
# Top timing ECO on the routed database
#
# Sign-off of the fourth pass read the misses that the ECO stage's new route of every net leaves: hold at FF down
# to -22.0 ps on 204 endpoints, setup -18.6 ps at SS on 2, slew up to 432.7 ps on 53 pins, port registers up to
# 54.8 ps from the mean clock arrival against 47.15 ps, and clock slew up to 166.9 ps at TT on 37 pins. This stage
# mends them on that database and routes only the nets that it touches, so that the rest of the wiring, and the
# timing that sign-off read on it, stays as it is.
set -euo pipefail

threads=${THREADS:-8}
build=build/$LEVEL
work=$build/timing_eco
rm -rf "$work" "$build/reports/timing_eco_drc.rpt"
mkdir -p "$work" "$build/reports"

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

# Extract the routed wires and apply the final stage's threshold swaps
step extract
step apply

# Probe the port registers' clock arrivals at SS and the clock slew at TT
# Sign-off's window for port registers is 5% of the period (47.15 ps) about the mean arrival, and its clock slew
# limit 60 ps at TT; the margins leave 10 ps of each for the new wires.
probe SS func port_skew 37 BUFx2_ASAP7_75t_L 4 "$work/swapped.odb" &
skew=$!
probe TT func clock_slew 50 HB1xp67_ASAP7_75t_R 8 "$work/swapped.odb" &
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

# Repair, route the touched nets and time the result
step repair
step measure
cat "$work/summary.txt" "$work/repair.txt"
echo "timing_eco: wrote $build/5_3_timing_eco.odb"
