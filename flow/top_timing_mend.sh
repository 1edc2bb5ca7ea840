#!/bin/bash
# Second round of the top's timing ECO, on its routed result
#
# The timing ECO (flow/top_timing_eco.sh) decides its edits on the wires that it found, and then routes every
# signal net again, so its new wires are not seen until sign-off. Sign-off of its result read three kinds of miss
# there: slew up to 393 ps against 320 ps on the tracker's load gates' SE and ENA pins, whose nets run some 150 um
# along the die's edge from repeaters at one end; setup up to -29 ps on those ENA pins, whose slow slew adds wire
# delay and setup time; and hold up to -4 ps at FF on input paths. This stage reads those wires: it puts a repeater
# half way along each net whose far pins see too much slew, delay cells ahead of the pins that the one-corner
# probes find short of hold, and repairs setup; it routes the touched nets alone, and every net again only if the
# router leaves violations that way.
set -euo pipefail

threads=${THREADS:-8}
build=build/$LEVEL
work=$build/timing_mend
rm -rf "$work" "$build/reports/timing_mend_drc.rpt"
mkdir -p "$work" "$build/reports"

# Run one step of flow/top_timing_mend_step.tcl, giving its exit status
step() {
  echo "timing_mend: step $1"
  if ! ECO_STEP=$1 openroad -no_init -no_splash -threads "$threads" -exit flow/top_timing_mend_step.tcl \
      > "$work/$1.log" 2>&1; then
    tail -n 30 "$work/$1.log"
    echo "timing_mend: step $1 failed"
    return 1
  fi
}

# Run one hold probe of flow/top_timing_eco_probe.tcl: corner, mode, margin in ps
probe() {
  local name=hold_$2_$1
  echo "timing_mend: probe $name"
  if ! ECO_CORNER=$1 ECO_MODE=$2 ECO_TASK=hold ECO_MARGIN=$3 ECO_CELL=HB1xp67_ASAP7_75t_R ECO_LIMIT=8 \
      ECO_DATABASE=$work/swapped.odb ECO_SPEF=$work/input.spef ECO_LIBERTY=$work/liberty ECO_OUTPUT=$work/$name.txt \
      openroad -no_init -no_splash -threads 1 -exit flow/top_timing_eco_probe.tcl > "$work/$name.log" 2>&1; then
    tail -n 30 "$work/$name.log"
    echo "timing_mend: probe $name failed"
    return 1
  fi
}

# Mend the clock gates in copies of the kit's sequential Liberty, for the probes, as flow/top_timing_eco.sh does
mkdir -p "$work/liberty"
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$file" > "$work/liberty/${file##*/}"
done
if ! grep -q 'ICGx1_ASAP7_75t_R' "$work/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"; then
  echo "timing_mend: no mended clock gate views"
  exit 1
fi

# Extract the routed wires, choose the final stage's threshold swaps, and apply them
step extract
step apply

# Probe hold in every mode at every corner, at most four side by side for memory
# The margin of 10 ps is the route stage's.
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

# Repeaters, delay cells and setup repair, then the route of the touched nets alone
# A pin that the router finds without an access point stops it (DRT-1231), also on a net that was not touched:
# route that pin's net again too, at most twice, before routing every net again.
step repair
: > "$work/access_pins.txt"
routed=0
for attempt in 1 2 3; do
  if step route_touched; then
    routed=1
    break
  fi
  pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$work/route_touched.log" | head -n 1 | cut -d' ' -f3 || true)
  if [ -z "$pin" ] || [ "$attempt" -eq 3 ] || grep -qxF "$pin" "$work/access_pins.txt"; then
    break
  fi
  echo "timing_mend: no access point at $pin; its net is routed again with the touched ones"
  echo "$pin" >> "$work/access_pins.txt"
done
if [ "$routed" -eq 0 ]; then
  echo "timing_mend: the touched nets did not route clean alone; every signal net is routed again"
  step route_all
fi
step measure
cat "$work/summary.txt" "$work/repair.txt"
echo "timing_mend: wrote $build/5_4_timing_mend.odb"
