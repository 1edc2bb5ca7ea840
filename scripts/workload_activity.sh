#!/usr/bin/env bash
# Workload activity on the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/checks/workload}
time_limit=${TIME_LIMIT:-900}

fail() {
  echo "workload_activity: FAIL ($*)"
  exit 1
}

# Check the tools and inputs
for tool in verilator python3 patch timeout; do
  command -v $tool > /dev/null || fail "could not run: $tool is not installed"
done
for file in tb/run_bench.sh scripts/workload_probe.sv scripts/workload_activity.py; do
  [ -f "$file" ] || fail "could not run: no file $file"
done
mkdir -p $out
out=$(realpath $out)

# Patch a copy of the bench when BENCH_PATCH names a bad case
source=$PWD
if [ -n "${BENCH_PATCH:-}" ]; then
  [ -f "$BENCH_PATCH" ] || fail "could not run: no patch $BENCH_PATCH"
  source=$out/source
  rm -rf $source
  mkdir -p $source
  cp -r tb $source/
  ln -s $PWD/rtl $source/rtl
  echo "workload_activity: applying $BENCH_PATCH to a copy of the bench in $source"
  patch -s -d $source -p1 -i $PWD/$BENCH_PATCH || fail "could not run: patch $BENCH_PATCH does not apply"
fi

# Build the bench with the probes bound in and run the workload
echo "workload_activity: building the bench with scripts/workload_probe.sv into $out/tb"
timeout $time_limit env BENCH_BUILD=$out PROBE=$PWD/scripts/workload_probe.sv JOBS=${JOBS:-2} \
  $source/tb/run_bench.sh workload > $out/bench.log 2>&1
status=$?
sed 's/^/workload_activity: /' $out/bench.log
[ $status -eq 124 ] && fail "the bench ran past $time_limit s"
[ $status -eq 0 ] || fail "the workload run did not pass, see $out/tb/run.workload.log"

# Judge the probes' counts
python3 scripts/workload_activity.py $out/tb/run.workload.log
