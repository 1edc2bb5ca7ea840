#!/bin/sh
# Protocol model run

set -u

if [ $# -lt 4 ]; then
  echo "usage: run_model.sh OUTDIR pass|fail NAME MODEL [CONSTANT=value ...]"
  exit 2
fi

out=$1
expect=$2
name=$3
model=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$out"
rm -f "$out/$name.trace"

# Apply the constant overrides of this run
cp "$here/$model.m" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: no constant $constant in $model.m"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
done

# Deadlock is a stuck state in the message model, which stutters only when it is idle.
case $model in
  snoop_protocol) checks="--deadlock-detection stuck" ;;
  *) checks="" ;;
esac

echo "$name: generating the verifier with rumur"
if ! rumur $checks --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
  cat "$out/$name.rumur.log"
  echo "$name: FAIL, rumur did not accept the model"
  exit 1
fi

echo "$name: compiling"
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
  cat "$out/$name.cc.log"
  echo "$name: FAIL, the verifier did not compile"
  exit 1
fi

echo "$name: checking on $threads threads, limit $limit s"
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no verdict within $limit s"
  exit 1
fi

# A cover that is not hit also counts as an error in the verifier, but it is no counterexample.
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log")
if grep -q "No error found" "$out/$name.log"; then
  found=pass
  echo "$name: no error, $states states in $seconds s"
elif grep -q "error(s) found" "$out/$name.log" && ! grep -q "error trace for the error" "$out/$name.log"; then
  found=cover
  reason=$(grep -m1 "not hit" "$out/$name.log" | sed 's/^[[:space:]]*//')
  echo "$name: no counterexample, but $reason, $states states in $seconds s"
elif grep -q "error(s) found" "$out/$name.log"; then
  found=fail
  reason=$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }' "$out/$name.log")
  awk '/error trace for the error/ { keep = 1 } keep && !/:Undefined$/ { print } /End of the error trace/ { exit }' \
    "$out/$name.log" > "$out/$name.trace"
  steps=$(grep -c "fired\.$" "$out/$name.trace")
  echo "$name: error \"$reason\" after $steps steps, $states states in $seconds s"
else
  echo "$name: FAIL, the verifier stopped without a verdict (see $out/$name.log)"
  exit 1
fi

if [ "$found" = "$expect" ]; then
  if [ "$expect" = fail ]; then
    echo "$name: PASS, counterexample reproduced, trace in $out/$name.trace"
  else
    echo "$name: PASS"
  fi
  exit 0
fi
if [ "$expect" = fail ]; then
  echo "$name: FAIL, the counterexample is no longer found"
else
  echo "$name: FAIL, see $out/$name.log"
fi
exit 1
