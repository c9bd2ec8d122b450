#!/bin/sh
set -u
. checks/common.sh
level=${1:?usage: $0 LEVEL [DATABASE]}
key=sram_clock_gates_$level
out=$CHECKS_OUT/$level
mkdir -p "$out"

[ -n "${PNR_CMD:-}" ] || fail "run from make, which gives the tool commands"
if [ $# -ge 2 ]; then
    database=$2
    [ -f "$database" ] || fail "no database $database"
else
    database=$(current_database "$level") || fail "$database"
fi
stage=$(basename "$database" .odb)
table=$out/sram_clock_gates_$stage.txt

env CHECK_SOURCE="$database" $PNR_CMD checks/sram_clock_gates.tcl > "$table" 2>&1
status=$?
counts=$(sed -n 's/^SRAMS \([0-9]*\) FAULTS \([0-9]*\)$/\1 \2/p' "$table")
if [ -z "$counts" ]; then
    grep -m 5 -e '^FAIL' -e 'ERROR' "$table" | sed 's/^/  /'
    fail "no verdict from the gate trace of $stage (status $status), see $table"
fi
set -- $counts
if [ "$2" -ne 0 ] || [ $status -ne 0 ]; then
    grep '^FAULT' "$table" | sed 's/^/  /'
    fail "$2 of $1 SRAM clock pins in $stage are not driven by a clock gate of their own, see $table"
fi
pass "each of the $1 SRAM clock pins in $stage is driven by a clock gate of its own, list in $table"
