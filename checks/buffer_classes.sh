#!/bin/sh
set -u
. checks/common.sh
level=${1:?usage: $0 LEVEL [DATABASE]}
key=buffer_classes_$level
out=$CHECKS_OUT/$level
mkdir -p "$out"

# An archived database, such as a release's, can be named instead of the
# level's current one.
[ -n "${PNR_CMD:-}" ] || fail "run from make, which gives the tool commands"
if [ $# -ge 2 ]; then
    database=$2
    [ -f "$database" ] || fail "no database $database"
else
    database=$(current_database "$level") || fail "$database"
fi
stage=$(basename "$database" .odb)
table=$out/buffer_classes_$stage.txt

env CHECK_SOURCE="$database" $PNR_CMD checks/buffer_classes.tcl > "$table" 2>&1
status=$?
repair=$(awk '$1 == "TOTAL" && $2 == "repair" { print $3 }' "$table")
if [ $status -ne 0 ] || [ -z "$repair" ] || ! grep -q '^UNCLASSIFIED 0$' "$table"; then
    grep -A 20 '^FAIL' "$table" | sed 's/^/  /'
    fail "buffers of $stage not counted by class (status $status), see $table"
fi
sed -n '/^Class/,/^$/p' "$table"
# The kit's delay cells serve hold alone: one in any other class fails.
outside=$(awk '$1 == "DELAY_OUTSIDE_HOLD" { print $2 }' "$table")
if [ -z "$outside" ]; then
    fail "no count of delay cells outside the hold classes in $table"
fi
if [ "$outside" -ne 0 ]; then
    grep 'delay cell outside the hold classes' "$table" | sed 's/^/ /'
    fail "$outside delay cells of $stage stand outside the hold classes, see $table"
fi
pass "$repair repair and hold buffers in $stage, each in a class, no delay cell outside the hold classes, table in $table"
