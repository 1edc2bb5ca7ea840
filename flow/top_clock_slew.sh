#!/bin/bash
# Clock slew split on the top's touched database: each clock driver one of whose register clock pins sees too
# much slew at TT is split in two by location, each half driven from amid its own registers, and the touched nets
# are routed again (flow/top_clock_slew.tcl). The router may stop on a pin without access point (DRT-1231) on a
# net that the stage did not touch; the net of that pin is then routed again too, at most four times, before the
# stage fails. The stage is a trial that the final stage does not read: on the touched top it met clock slew but
# broke hold at FF (runs/pequin_rms_clock_slew.rst).
set -euo pipefail

threads=${THREADS:-8}
build=build/$LEVEL
work=$build/clock_slew
rm -rf "$work" "$build/reports/clock_slew_drc.rpt"
mkdir -p "$work" "$build/reports"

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
for attempt in 1 2 3 4 5; do
  if step route "$attempt"; then
    break
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$work/route_$attempt.log" | head -n 1)
  if [ -z "$pin" ] || [ "$attempt" = 5 ]; then
    echo "clock_slew: the route failed, and not on a pin without access point that another try could free"
    exit 1
  fi
  CLOCK_SLEW_PIN=$pin step free "$attempt"
done
cat "$work/route.txt"

step measure
tail -n 1 "$work/measure.txt"
CLOCK_SLEW_DB=input step timing input
CLOCK_SLEW_DB=result step timing result
cat "$work/timing_input.txt" "$work/timing_result.txt"
echo "clock_slew: wrote $build/5_6_clock_slew.odb"
