#!/bin/sh
set -u
. checks/common.sh
key=unknowns_npc_cluster
out=$CHECKS_OUT/npc_cluster
mkdir -p "$out"
[ -n "${FOUR_STATE_CMD:-}" ] || fail "run from make, which gives the simulator command"

start=$(date +%s)
rm -f "$out/reset_unknowns.log.sources"
$FOUR_STATE_CMD reset_unknowns_tb checks/reset_unknowns.f +cases=tests/cases > "$out/reset_unknowns.log" 2>&1
seconds=$(( $(date +%s) - start ))
verdict=$(grep '^UNKNOWNS ' "$out/reset_unknowns.log" | tail -n 1)
[ -z "$verdict" ] || remember "$out/reset_unknowns.log" $unknowns_sources
traffic=$(grep '^headers in ' "$out/reset_unknowns.log" | tail -n 1)
case $verdict in
    "UNKNOWNS PASS: "*)
        pass "${verdict#UNKNOWNS PASS: } ($traffic, ${seconds} s)" ;;
    "UNKNOWNS FAIL: "*)
        grep '^unknown: ' "$out/reset_unknowns.log" | head -n 5 | sed 's/^/  /'
        fail "${verdict#UNKNOWNS FAIL: }" ;;
    *)
        grep -i -m 5 'error' "$out/reset_unknowns.log" | sed 's/^/  /'
        fail "simulation ended without a verdict, see $out/reset_unknowns.log" ;;
esac
