#!/bin/sh
set -u
. checks/common.sh
key=flat_timing
out=$CHECKS_OUT/flat
sessions=${*:-func:ss func:ff shift:ss shift:ff}
[ -n "${PNR_CMD:-}" ] || fail "run from make, which gives the tool commands"

# INPUTS
# The final netlist and parasitics of both levels and the top's
# constraints. A missing input fails the check.
constraints=${CLUSTER_CONSTRAINTS:-constraints}
top_netlist=$BUILD/npc_cluster/$final_stage.v
top_spef=$BUILD/npc_cluster/$final_stage.spef
engine_netlist=$BUILD/npc_engine/$final_stage.v
engine_spef=$BUILD/npc_engine/$final_stage.spef
missing=""
for input in "$top_netlist" "$top_spef" "$engine_netlist" "$engine_spef" \
        "$constraints/npc_cluster_func.sdc" "$constraints/npc_cluster_shift.sdc"; do
    [ -s "$input" ] || missing="${missing:+$missing, }$input"
done
[ -z "$missing" ] || fail "missing input: $missing"
for level in npc_engine npc_cluster; do
    database=$(current_database "$level") || fail "$database"
done
mkdir -p "$out"
start=$(date +%s)

# SESSIONS
# One session a mode and corner. The clock arrivals come from functional
# mode at the slow corner, where the late derate binds.
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    report=$out/${mode}_$corner.rpt
    arrivals=""
    [ "$session" = func:ss ] && arrivals=$out/arrivals.rpt
    sources="$top_netlist $top_spef $engine_netlist $engine_spef $constraints/npc_cluster_$mode.sdc checks/flat_timing.tcl"
    if fresh "$report" $sources && { [ -z "$arrivals" ] || fresh "$arrivals" "$report"; }; then
        continue
    fi
    rm -f "$report" "$report.sources" ${arrivals:+"$arrivals" "$arrivals.sources"}
    case $corner in
        ss) libraries=$LIB_FILES_SS ;;
        ff) libraries=$LIB_FILES_FF ;;
        *) fail "unknown corner $corner" ;;
    esac
    env FLAT_TOP=npc_cluster FLAT_BLOCK=npc_engine FLAT_MODE="$mode" FLAT_CORNER="$corner" \
        FLAT_LIBS="$libraries" FLAT_SDC="$constraints/npc_cluster_$mode.sdc" \
        FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
        FLAT_BLOCK_NETLIST="$engine_netlist" FLAT_BLOCK_SPEF="$engine_spef" \
        FLAT_REPORT="$report" FLAT_ARRIVALS="$arrivals" \
        $PNR_CMD checks/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
    grep -q '^RESULT ' "$report" 2>/dev/null && remember "$report" $sources
    [ -n "$arrivals" ] && grep -q '^ARRIVALS ' "$arrivals" 2>/dev/null && remember "$arrivals" "$report"
done

# SLACK
# An endless slack means that no path was timed, which fails like a miss.
worst_setup=""
worst_hold=""
misses=0
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    line=$(grep '^RESULT ' "$out/${mode}_$corner.rpt" 2>/dev/null)
    [ -n "$line" ] || fail "no result for $mode at $corner, see $out/${mode}_$corner.log"
    set -- $line
    setup_wns=$5
    setup_tns=$7
    hold_wns=$9
    hold_tns=${11}
    copies=${13}
    endpoints=${15}
    echo "  $mode $corner: setup WNS $setup_wns ps, TNS $setup_tns ps, hold WNS $hold_wns ps, TNS $hold_tns ps, $copies engine copies, $endpoints endpoints"
    top_hold=$(grep '^TOP_HOLD ' "$out/${mode}_$corner.rpt" | awk '{ print $5 " ps at " $7 }')
    [ -n "$top_hold" ] || fail "no hold figure of the top's own registers for $mode at $corner"
    echo "    top's own registers: hold WNS $top_hold"
    [ "$copies" -eq 8 ] || fail "$copies engine copies in the top's netlist, not 8"
    if [ -z "$worst_setup" ] || [ "$(calc "$setup_wns < ${worst_setup%% *}")" -eq 1 ]; then
        worst_setup="$setup_wns ps, TNS $setup_tns ps ($mode $corner)"
    fi
    if [ -z "$worst_hold" ] || [ "$(calc "$hold_wns < ${worst_hold%% *}")" -eq 1 ]; then
        worst_hold="$hold_wns ps, TNS $hold_tns ps ($mode $corner)"
    fi
    misses=$((misses + $(calc "$setup_wns < 0 || $setup_wns > 1e20") + $(calc "$hold_wns < 0 || $hold_wns > 1e20")))
done
seconds=$(( $(date +%s) - start ))
count=$(echo $sessions | wc -w)
figures="setup WNS $worst_setup, hold WNS $worst_hold, $count mode and corner sessions in ${seconds} s"
[ $misses -eq 0 ] && pass "$figures"
fail "$figures"
