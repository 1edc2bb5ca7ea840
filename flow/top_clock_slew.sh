#!/bin/bash
# Clock slew split on the top's touched database: each clock driver one of whose register clock pins sees too
# much slew at TT is split in two by location, each half driven from amid its own registers, and the touched nets
# are routed again (flow/top_clock_slew.tcl). The router may stop on a pin without access point (DRT-1231) on a
# net that the stage did not touch; the net of that pin is then routed again too, at most four times, before the
# stage fails. A hold round follows for the registers that the copies' new clock wires leave short of hold. The
# final stage reads the result: with the three drivers behind register pins over 60 ps split, sign-off passed
# (runs/pequin_rms_clock_slew.rst).
set -euo pipefail

threads=${THREADS:-8}
build=build/$LEVEL
work=$build/clock_slew

# Run one step of flow/top_clock_slew.tcl, giving its exit status
step() {
  echo "clock_slew: step $1"
  if ! CLOCK_SLEW_STEP=$1 openroad -no_init -no_splash -threads "$threads" -exit flow/top_clock_slew.tcl \
      > "$work/$1${2:+_$2}.log" 2>&1; then
    tail -n 30 "$work/$1${2:+_$2}.log"
    echo "clock_slew: step $1 failed"
    return 1
  fi
}

# Route the touched nets of a round in detail; on a pin without access point, route that pin's net again too
route_round() {
  local round=$1
  for attempt in 1 2 3 4 5; do
    if CLOCK_SLEW_ROUND=$round step route "$attempt$round"; then
      return 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$work/route_$attempt$round.log" | head -n 1)
    if [ -z "$pin" ] || [ "$attempt" = 5 ]; then
      echo "clock_slew: the route failed, and not on a pin without access point that another try could free"
      return 1
    fi
    CLOCK_SLEW_ROUND=$round CLOCK_SLEW_PIN=$pin step free "$attempt$round"
  done
}

# Run one hold probe of flow/top_timing_eco_probe.tcl on the split's result: corner, mode, margin in ps
probe() {
  local name=hold_$2_$1
  echo "clock_slew: probe $name"
  if ! ECO_CORNER=$1 ECO_MODE=$2 ECO_TASK=hold ECO_MARGIN=$3 ECO_CELL=HB1xp67_ASAP7_75t_R ECO_LIMIT=8 \
      ECO_DATABASE=$build/5_6_clock_slew.odb ECO_SPEF=$work/result.spef ECO_LIBERTY=$work/liberty \
      ECO_OUTPUT=$work/$name.txt \
      openroad -no_init -no_splash -threads 1 -exit flow/top_timing_eco_probe.tcl > "$work/$name.log" 2>&1; then
    tail -n 30 "$work/$name.log"
    echo "clock_slew: probe $name failed"
    return 1
  fi
}

# The split: select the drivers, split them, and route their nets
# CLOCK_SLEW_FROM=hold starts at the hold round on the work folder of an earlier run of this stage.
if [ "${CLOCK_SLEW_FROM:-split}" = split ]; then
  rm -rf "$work" "$build/reports/clock_slew_drc.rpt"
  mkdir -p "$work" "$build/reports"
  step select
  tail -n 1 "$work/select.txt"
  if [ ! -s "$work/drivers.txt" ]; then
    echo "clock_slew: no clock driver over the threshold; the stage keeps the database"
    cp "$build/5_5_timing_touch.odb" "$build/5_6_clock_slew.odb"
    exit 0
  fi
  cat "$work/drivers.txt"
  step split
  cat "$work/split.txt"
  route_round ""
  cat "$work/route.txt"
  step measure
  tail -n 1 "$work/measure.txt"
  CLOCK_SLEW_DB=input step timing input
  CLOCK_SLEW_DB=result step timing result
  cat "$work/timing_input.txt" "$work/timing_result.txt"
fi

# The hold round: the split's copies take their clocks over new wires, which can make registers behind them
# miss hold. Probe hold in every mode at every corner on the split's result, one corner to a session as sign-off
# times it, with the clock gates' views mended as the timing ECO mends them; put delay cells ahead of the pins
# short of hold, repair setup by sizing, and route the touched nets.
mkdir -p "$work/liberty"
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$file" > "$work/liberty/${file##*/}"
done
if ! grep -q 'ICGx1_ASAP7_75t_R' "$work/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"; then
  echo "clock_slew: no mended clock gate views"
  exit 1
fi
rm -f "$work"/hold_*.txt
pids=()
for corner in FF TT SS; do
  for mode in func shift capture; do
    probe $corner $mode 10 &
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
CLOCK_SLEW_ROUND=_hold step hold
cat "$work/hold.txt"
route_round _hold
cat "$work/route_hold.txt"
CLOCK_SLEW_ROUND=_hold step measure
tail -n 1 "$work/measure_hold.txt"
CLOCK_SLEW_ROUND=_hold CLOCK_SLEW_DB=result step timing result
cat "$work/timing_result_hold.txt"
echo "clock_slew: wrote $build/5_6_clock_slew.odb"
