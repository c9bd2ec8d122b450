#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
tests="workload mixed backpressure latency_min latency_max isa errors reset_core reset_apb apb malformed slots"
# The engine bench, at the engine's own ports
engine_tests="refill"
cd "$root" || exit 1
mkdir -p "$build"

# BUILD
# build TOP FILELIST DIR: the bench binary is DIR/obj/bench
build() {
    mkdir -p "$3"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY \
        --top-module "$1" -f "$2" \
        --Mdir "$3/obj" -o bench -j 4 > "$3/build.log" 2>&1 && return 0
    grep -m 5 '%Error' "$3/build.log"
    return 1
}
cluster_built=1
engine_built=1
build npc_cluster_tb tb/npc_cluster_tb.f "$build" || cluster_built=0
build npc_engine_tb tb/npc_engine_tb.f "$build/engine" || engine_built=0

# RUNS
# Extra arguments, such as +cases=DIR, go to every run.
passed=0
failed=0
# run BUILT DIR NAME TEST ARGS...
run() {
    built=$1
    dir=$2
    name=$3
    test=$4
    shift 4
    if [ "$built" -eq 0 ]; then
        failed=$((failed + 1))
        printf '%-13s FAIL  bench did not build, see %s\n' "$name" "$dir/build.log"
        return
    fi
    log="$dir/$test.log"
    "$dir/obj/bench" +test="$test" "$@" +period_ns=1.111 > "$log" 2>&1
    code=$?
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        passed=$((passed + 1))
        printf '%-13s pass  %s\n' "$name" "$(grep '^- Verilator: cpu' "$log" | sed 's/.*cpu \([0-9.]*\) s.*/\1 s/')"
    else
        failed=$((failed + 1))
        printf '%-13s FAIL  %s\n' "$name" "$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log")"
    fi
}
start=$(date +%s.%N)
for test in $tests; do
    run $cluster_built "$build" "$test" "$test" "$@"
done
for test in $engine_tests; do
    run $engine_built "$build/engine" "engine_$test" "$test" "$@"
done
[ $cluster_built -eq 1 ] && grep -h '^FIGURE ' "$build/workload.log"
echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
