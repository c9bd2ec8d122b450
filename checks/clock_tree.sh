#!/bin/sh
set -u
. checks/common.sh
out=$CHECKS_OUT/flat

# DATABASES
# The arrivals of an earlier session stay beside a stale database, so the
# stamps are asked here as well.
for level in npc_engine npc_cluster; do
    if ! database=$(current_database "$level"); then
        echo "FAIL clock_insertion$key_suffix: $database"
        echo "FAIL clock_skew$key_suffix: $database"
        exit 1
    fi
done

# ARRIVALS
# Read from the flat session in functional mode at the slow corner, which
# the flat timing check runs or reuses.
session=$(checks/flat_timing.sh func:ss)
line=$(grep '^ARRIVALS ' "$out/arrivals.rpt" 2>/dev/null)
if [ -z "$line" ] || ! fresh "$out/arrivals.rpt" "$out/func_ss.rpt"; then
    reason=$(echo "$session" | sed -n 's/^FAIL flat_timing[a-z_]*: //p')
    echo "FAIL clock_insertion$key_suffix: no clock arrivals (${reason:-see $out/func_ss.log})"
    echo "FAIL clock_skew$key_suffix: no clock arrivals (${reason:-see $out/func_ss.log})"
    exit 1
fi
field() {
    echo "$line" | awk -v name="$1" '{ for (i = 1; i < NF; i++) if ($i == name) { print $(i + 1); exit } }'
}
registers=$(field registers)
latest=$(field latest)
earliest=$(field earliest)
mean=$(field mean)
spread=$(field spread)

# LIMITS
verdict clock_insertion "$(calc "$latest <= $CLOCK_INSERTION_LIMIT_PS")" \
    "latest arrival $latest ps at $(field latest_pin), mean $mean ps, over $registers registers, limit $CLOCK_INSERTION_LIMIT_PS ps"
verdict clock_skew "$(calc "$spread <= $CLOCK_SKEW_LIMIT_PS")" \
    "spread $spread ps of the late arrivals (earliest early arrival $earliest ps at $(field earliest_pin)), limit $CLOCK_SKEW_LIMIT_PS ps"
exit $failures
