#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
tests="workload mixed backpressure latency_min latency_max isa errors reset_core reset_apb apb malformed slots"
cd "$root" || exit 1
mkdir -p "$build"

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY \
        --top-module npc_cluster_tb -f tb/npc_cluster_tb.f \
        --Mdir "$build/obj" -o bench -j 4 > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "0 passed, $(echo $tests | wc -w) failed"
    exit 1
fi

# RUNS
# Extra arguments, such as +cases=DIR, go to every run.
passed=0
failed=0
start=$(date +%s.%N)
for test in $tests; do
    log="$build/$test.log"
    "$build/obj/bench" +test="$test" "$@" +period_ns=1.111 > "$log" 2>&1
    code=$?
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        passed=$((passed + 1))
        printf '%-13s pass  %s\n' "$test" "$(grep '^- Verilator: cpu' "$log" | sed 's/.*cpu \([0-9.]*\) s.*/\1 s/')"
    else
        failed=$((failed + 1))
        printf '%-13s FAIL  %s\n' "$test" "$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log")"
    fi
done
grep -h '^FIGURE ' "$build/workload.log"
echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
