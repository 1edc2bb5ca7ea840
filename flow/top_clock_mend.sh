#!/bin/bash
# Clock wire mend on the top's touched database: leaf clock nets whose register clock pins see too much slew at
# TT are routed again on wide wires (flow/top_clock_mend.tcl). The router may stop on a pin without access point
# (DRT-1231) on a net that the stage did not touch; the net of that pin is then routed again too, at most four
# times, before the stage fails. The stage is a trial that the final stage does not read: on the touched top of
# flow commit 191c8f3 it routed clean but raised the worst register clock pin's slew at TT from 78.8 ps to 111.5 ps
# (runs/pequin_rms_clock_mend.rst).
set -euo pipefail

threads=${THREADS:-8}
build=build/$LEVEL
work=$build/clock_mend
rm -rf "$work" "$build/reports/clock_mend_drc.rpt"
mkdir -p "$work" "$build/reports"

# Run one step of flow/top_clock_mend.tcl, giving its exit status
step() {
  echo "clock_mend: step $1"
  if ! CLOCK_MEND_STEP=$1 openroad -no_init -no_splash -threads "$threads" -exit flow/top_clock_mend.tcl \
      > "$work/$1${2:+_$2}.log" 2>&1; then
    tail -n 30 "$work/$1${2:+_$2}.log"
    echo "clock_mend: step $1 failed"
    return 1
  fi
}

step select
cat "$work/select.txt"
if [ ! -s "$work/nets.txt" ]; then
  echo "clock_mend: no clock net over the threshold; the stage keeps the database"
  cp "$build/5_5_timing_touch.odb" "$build/5_6_clock_mend.odb"
  exit 0
fi

for attempt in 1 2 3 4 5; do
  if step route "$attempt"; then
    break
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$work/route_$attempt.log" | head -n 1)
  if [ -z "$pin" ] || [ "$attempt" = 5 ]; then
    echo "clock_mend: the route failed, and not on a pin without access point that another try could free"
    exit 1
  fi
  CLOCK_MEND_PIN=$pin step free "$attempt"
done
cat "$work/route.txt"

step measure
cat "$work/measure.txt"
CLOCK_MEND_DB=input step timing input
CLOCK_MEND_DB=result step timing result
cat "$work/timing_input.txt" "$work/timing_result.txt"
