#!/bin/sh
set -u
. checks/common.sh
level=${1:?usage: $0 LEVEL}
key=scan_shift_$level
out=$CHECKS_OUT/$level
mkdir -p "$out"

# STITCHED DATABASES
# The shift test runs on the level's current database, and at the cluster
# also on the engine's, whose netlist each engine copy takes.
trace() {
    database=$(current_database "$1") || fail "$database"
    mkdir -p "$CHECKS_OUT/$1"
    env CHECK_SOURCE="$database" CHECK_NETLIST="$CHECKS_OUT/$1/scan_netlist.v" \
        CHECK_CHAINS="$CHECKS_OUT/$1/scan_chains.txt" \
        $PNR_CMD checks/scan_chains.tcl > "$CHECKS_OUT/$1/scan_chains.log" 2>&1 \
        || fail "chain trace of $1 stopped, see $CHECKS_OUT/$1/scan_chains.log"
    stages="${stages:+$stages, }$(basename "$database" .odb)"
}

stages=""
[ -n "${PNR_CMD:-}" ] || fail "run from make, which gives the tool commands"
netlists="$out/scan_netlist.v"
if [ "$level" = npc_cluster ]; then
    trace npc_engine
    netlists="$CHECKS_OUT/npc_engine/scan_netlist.v $netlists"
    block="--block npc_engine=$CHECKS_OUT/npc_engine/scan_chains.txt --own-chains 8 --block-chains 4 --block-prefix u_engine"
else
    block=""
fi
trace "$level"

# EXPECTATIONS
python3 checks/scan_bench.py --top "$level" --chains "$out/scan_chains.txt" --netlist "$out/scan_netlist.v" \
    $block --out "$out" > "$out/scan_bench.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    sed 's/^/  /' "$out/scan_bench.log"
    fail "$(grep -c '^database:' "$out/scan_bench.log") chain faults in $stages"
fi

# SIMULATION
cells=$CHECKS_OUT/cell_models.v
if ! fresh "$cells" checks/cell_models.py; then
    rm -f "$cells.sources"
    python3 checks/cell_models.py "$PLATFORM_DIR/verilog/stdcell" "$cells" > /dev/null || fail "cell models not written"
    remember "$cells" checks/cell_models.py
fi
start=$(date +%s)
$SCAN_SIM_CMD scan_shift_tb "$out" "$cells" $netlists tb/macros/*.v checks/scan_shift_tb.sv \
    +expect="$out/scan_expect.hex" > "$out/scan_shift.log" 2>&1
verdict=$(grep '^SHIFT ' "$out/scan_shift.log" | tail -n 1)
seconds=$(( $(date +%s) - start ))
case $verdict in
    "SHIFT PASS: "*)
        pass "${verdict#SHIFT PASS: } ($stages, ${seconds} s)" ;;
    "SHIFT FAIL: "*)
        grep '^chain .* wrong bits' "$out/scan_shift.log" | head -n 8 | sed 's/^/  /'
        fail "${verdict#SHIFT FAIL: } do not shift as the database says ($stages)" ;;
    *)
        grep -i -m 5 'error' "$out/scan_shift.log" | sed 's/^/  /'
        fail "simulation ended without a verdict, see $out/scan_shift.log" ;;
esac
