#!/bin/sh
set -u
. checks/common.sh
key=sram_clocks
out=${SRAM_CLOCKS_OUT:-$CHECKS_OUT/sram_clocks}

# Altered copies of rtl and tb/cells can be put in their place to prove that
# the check fails.
rtl=${SRAM_CLOCKS_RTL:-rtl}
cells=${SRAM_CLOCKS_CELLS:-tb/cells}

tests="workload mixed backpressure latency_min latency_max isa errors reset_core reset_apb apb malformed slots"
# Scan override window in workload cycles
shift_from=1000
shift_cycles=64
engines=8
srams=$((engines * 4))
mkdir -p "$out"

# BUILD
# Bench file list plus the SRAM clock checks
{
    sed -e "s#^-y rtl/#-y $rtl/#" -e "s#^-y tb/cells\$#-y $cells#" tb/npc_cluster_tb.f
    echo tb/sram_clock_check.sv
} > "$out/files.f"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY \
        --top-module npc_cluster_tb -f "$out/files.f" \
        --Mdir "$out/obj" -o bench -j 4 > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log" | sed 's/^/  /'
    fail "bench with the SRAM clock checks did not build, see $out/build.log"
fi

# LOG CHECKS
# One line per problem. The bench verdict is read as tb/run.sh reads it,
# skipping the SRAM lines because they print after the verdict.
problems() {
    local log name verdict lines
    log=$1
    name=$2
    if [ "$3" = bench ]; then
        verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SRAM' -e '^ *$' "$log" | tail -n 1)
        if [ "$4" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
            echo "$name: bench did not pass: $(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log")"
        fi
    else
        grep -q 'Verilog \$finish' "$log" || echo "$name: run did not finish (exit $4)"
        grep -m 2 '%Error' "$log" | sed "s/^/$name: /"
        grep -q '^SRAMSHIFT off' "$log" || echo "$name: shift window did not close"
    fi
    lines=$(grep -c '^SRAMCLK npc' "$log")
    [ "$lines" -eq $srams ] || echo "$name: $lines SRAM count lines, expected $srams"
    lines=$(grep -c '^SRAMHOLD ' "$log")
    [ "$lines" -eq $engines ] || echo "$name: $lines hold count lines, expected $engines"
    grep '^SRAMCLK ERROR' "$log" | head -n 4 | sed "s/^/$name: /"
    # Counts that must be zero
    awk -v name="$name" -v shift="$5" '
        /^SRAMCLK npc/ {
            for (i = 3; i <= NF; i++) { split($i, kv, "="); v[kv[1]] = kv[2] }
            bad = ""
            if (v["misses"] != 0) bad = bad " misses=" v["misses"]
            if (v["idle_edges"] + 0 > v["bound"] + 0) bad = bad " idle_edges=" v["idle_edges"] ">" v["bound"]
            if (v["doubles"] != 0) bad = bad " doubles=" v["doubles"]
            if (v["low_edges"] != 0) bad = bad " low_edges=" v["low_edges"]
            if (v["late_edges"] != 0) bad = bad " late_edges=" v["late_edges"]
            if (v["unknown_edges"] != 0) bad = bad " unknown_edges=" v["unknown_edges"]
            if (v["shift_missing"] != 0) bad = bad " shift_missing=" v["shift_missing"]
            if (v["shift"] + 0 != shift + 0) bad = bad " shift=" v["shift"] " (expected " shift ")"
            if (v["cycles"] == 0) bad = bad " no cycles"
            if (bad != "") { n++; if (n <= 4) print name ": " $2 bad }
        }' "$log"
}

# COUNTS PER SRAM KIND
counts() {
    awk -v test="$1" '
        /^SRAMCLK npc/ {
            for (i = 3; i <= NF; i++) { split($i, kv, "="); v[kv[1]] = kv[2] }
            kind = $2; sub(/\.u_macro\..*/, "", kind); sub(/.*\.u_/, "", kind)
            e0 = ($2 ~ /\.u_engine0\./)
            for (f in v) { all[kind, f] += v[f]; if (e0) zero[kind, f] += v[f] }
        }
        /^SRAMHOLD/ {
            split($3, r, "="); split($4, h, "=")
            run += r[2]; held += h[2]
            if ($2 ~ /\.u_engine0\./) { run0 = r[2]; held0 = h[2] }
        }
        END {
            n = split("data tag half0 half1", kinds, " ")
            for (k = 1; k <= n; k++) {
                x = kinds[k]
                printf "%-12s %-5s %8d %8d %8d %4d   %7d %7d %7d %4d\n", test, x,
                    all[x, "cycles"], all[x, "ce"], all[x, "edges"], all[x, "idle_edges"],
                    zero[x, "cycles"], zero[x, "ce"], zero[x, "edges"], zero[x, "idle_edges"]
            }
            printf "%-12s hold fraction of running cycles: all engines %d/%d = %.3f, engine 0 %d/%d = %.3f\n", test,
                held, run, run ? held / run : 0, held0, run0, run0 ? held0 / run0 : 0
        }' "$out/$1.log"
}

# RUNS
: > "$out/problems.txt"
: > "$out/counts.txt"
for test in $tests; do
    "$out/obj/bench" +test="$test" +period_ns=1.111 > "$out/$test.log" 2>&1
    problems "$out/$test.log" "$test" bench $? 0 >> "$out/problems.txt"
    counts "$test" >> "$out/counts.txt"
done
"$out/obj/bench" +test=workload +period_ns=1.111 +sram_shift_from=$shift_from +sram_shift_cycles=$shift_cycles \
    > "$out/shift.log" 2>&1
problems "$out/shift.log" shift run $? $shift_cycles >> "$out/problems.txt"

# REPORT
echo "SRAM clock pins per kind and test: all $engines engines | engine 0"
printf '%-12s %-5s %8s %8s %8s %4s   %7s %7s %7s %4s\n' test kind cycles ce edges idle cycles ce edges idle
grep -v 'hold fraction' "$out/counts.txt"
grep 'hold fraction' "$out/counts.txt"
echo "workload hold fraction per engine (held/running):"
awk '/^SRAMHOLD/ { e = $2; sub(/.*u_engine/, "", e); sub(/\..*/, "", e); split($3, r, "="); split($4, h, "=")
                   printf "  engine %s %d/%d = %.3f\n", e, h[2], r[2], r[2] ? h[2] / r[2] : 0 }' "$out/workload.log"
awk '/^SRAMCLK npc/ { for (i = 3; i <= NF; i++) { split($i, kv, "="); v[kv[1]] = kv[2] }
                      s += v["shift"]; c += v["shift_ce"]; m += v["shift_missing"] }
     END { printf "shift run: %d SRAM shift cycles, %d with ce_in, %d without a macro clk edge\n", s, c, m }' "$out/shift.log"
if [ -s "$out/problems.txt" ]; then
    sed 's/^/  /' "$out/problems.txt" | head -n 40
    fail "$(wc -l < "$out/problems.txt") problems over $(echo $tests | wc -w) tests and the shift run, see $out"
fi
pass "$srams SRAM clock pins in $(echo $tests | wc -w) tests: every chip enable cycle clocked, no edge without access (bound 0), no glitch; shift window of $shift_cycles cycles passes every edge"
