#!/bin/sh
set -u
. checks/common.sh
key=sram_arrivals
out=$CHECKS_OUT/npc_engine
mkdir -p "$out"

[ -n "${PNR_CMD:-}" ] || fail "run from make, which gives the tool commands"
database=$(current_database npc_engine) || fail "$database"
stage=$(basename "$database" .odb)
table=$out/sram_arrivals_$stage.txt

# The flow's own settings and paths come from the engine's make context.
env CHECK_STAGE="$stage" $PNR_CMD checks/sram_arrivals.tcl > "$table" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^SRAMS [1-9]' "$table" || ! grep -q '^REGISTERS ' "$table"; then
    grep -m 3 -e '^FAIL' -e 'ERROR' "$table" | sed 's/^/  /'
    fail "no SRAM clock arrivals from $stage (status $status), see $table"
fi
grep -e '^REGISTERS' -e '^SRAM ' "$table"
pass "SRAM clock pins and registers of $stage at SS, table in $table"
