#!/bin/sh
set -u
. checks/common.sh
level=${1:?usage: $0 LEVEL}
key=slvt_$level
out=$CHECKS_OUT/$level
mkdir -p "$out"

# A level's cells, read from its current database.
mix_of() {
    database=$(current_database "$1") || fail "$database"
    env CHECK_SOURCE="$database" $PNR_CMD checks/cell_mix.tcl > "$CHECKS_OUT/$1/cell_mix.log" 2>&1
    line=$(grep '^MIX ' "$CHECKS_OUT/$1/cell_mix.log")
    [ -n "$line" ] || fail "no cell count for $1, see $CHECKS_OUT/$1/cell_mix.log"
    echo "$(basename "$database" .odb) $line"
}

field() {
    echo "$1" | awk -v name="$2" '{ for (i = 1; i < NF; i++) if ($i == name) { print $(i + 1); exit } }'
}

[ -n "${PNR_CMD:-}" ] || fail "run from make, which gives the tool commands"
mix=$(mix_of "$level") || { echo "$mix"; exit 1; }
stage=${mix%% *}
cells=$(field "$mix" cells)
slvt=$(field "$mix" slvt)

# SLVT SHARE
# At the cluster the engine copies count with the top's own cells.
if [ "$level" = npc_cluster ]; then
    mkdir -p "$CHECKS_OUT/npc_engine"
    engine=$(mix_of npc_engine) || { echo "$engine"; exit 1; }
    copies=$(field "$mix" macros | tr ',' '\n' | awk -F: '$1 == "npc_engine" { print $2 }')
    copies=${copies:-0}
    [ "$copies" -eq 8 ] || verdict "slvt_$level" 0 "$copies engine copies in $stage, not 8"
    own=$(calc "100 * $slvt / $cells")
    cells=$((cells + copies * $(field "$engine" cells)))
    slvt=$((slvt + copies * $(field "$engine" slvt)))
    echo "  top's own cells: $(printf %.1f "$own")% SLVT"
fi
share=$(calc "100 * $slvt / $cells")
verdict "slvt_$level" "$(calc "$share <= $SLVT_LIMIT_PCT")" \
    "$(printf %.1f "$share")% SLVT ($slvt of $cells cells) at $stage, limit $SLVT_LIMIT_PCT%"

# UTILIZATION
# Logic cells, taps and macros over the core. Only the engine has a target.
core=$(field "$mix" core_area)
if [ "$(calc "$core > 0")" -eq 0 ]; then
    verdict "utilization_$level" 0 "no core area in $stage"
    exit $failures
fi
used=$(calc "100 * ($(field "$mix" cell_area) + $(field "$mix" macro_area)) / $core")
if [ "$level" = npc_engine ]; then
    verdict "utilization_$level" "$(calc "$used >= $ENGINE_UTILIZATION_PCT - $UTILIZATION_TOLERANCE_PCT && $used <= $ENGINE_UTILIZATION_PCT + $UTILIZATION_TOLERANCE_PCT")" \
        "$(printf %.1f "$used")% at $stage, target $ENGINE_UTILIZATION_PCT% within $UTILIZATION_TOLERANCE_PCT points"
else
    echo "  $level utilization $(printf %.1f "$used")% at $stage (no target)"
fi
exit $failures
