#!/bin/sh
set -u
. checks/common.sh
[ -n "${PNR_CMD:-}" ] || { key=targets; fail "run from make, which gives the tool commands"; }

# OUTLINES, PARTITIONS AND PIN EDGES
for level in npc_engine npc_cluster; do
    key=outline_$level
    if ! database=$(current_database "$level"); then
        echo "FAIL $key$key_suffix: $database"
        failures=$((failures + 1))
        continue
    fi
    mkdir -p "$CHECKS_OUT/$level"
    log=$CHECKS_OUT/$level/floorplan_targets.log
    aspect=$ENGINE_ASPECT
    [ "$level" = npc_cluster ] && aspect=$CLUSTER_ASPECT
    env CHECK_SOURCE="$database" CHECK_LEVEL="$level" CHECK_ASPECT="$aspect" CHECK_CHANNEL_UM="$CHANNEL_LIMIT_UM" \
        $PNR_CMD checks/floorplan_targets.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$log" | sed "s/^\([A-Z]*\) \([a-z_]*\):/\1 \2$key_suffix:/"
    failures=$((failures + $(grep -c '^FAIL ' "$log")))
    if [ $status -ne 0 ] || ! grep -q "^[A-Z]* $key:" "$log"; then
        echo "FAIL $key$key_suffix: the floorplan script stopped, see $log"
        failures=$((failures + 1))
    fi
done

# REFILL LOOP
# The engine's own part of a refill, measured on uncontended misses by the
# four-state run of the cluster RTL.
key=refill_loop
log=$CHECKS_OUT/npc_cluster/reset_unknowns.log
if ! fresh "$log" $unknowns_sources; then
    checks/reset_unknowns.sh > /dev/null
fi
figure=$(sed -n 's/^FIGURE refill_loop_own_cycles //p' "$log" 2>/dev/null)
case $figure in
    [0-9]*)
        cycles=${figure%% *}
        verdict "$key" "$(calc "$cycles <= $REFILL_OWN_LIMIT")" \
            "$cycles cycles plus the store's latency ${figure#* }, limit $REFILL_OWN_LIMIT" ;;
    *)
        verdict "$key" 0 "no figure from the four-state run (${figure:-no log}), see $log" ;;
esac
exit $failures
