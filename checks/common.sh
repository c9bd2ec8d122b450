BUILD=${BUILD:-build}

# VARIANT
# The base stops at the final stage. The ECO runs on the frozen base and
# writes its own stage after it, and its figures go under keys of their own.
variant=${CHECK_VARIANT:-base}
case $variant in
    base)
        final_stage=11_final
        key_suffix=""
        CHECKS_OUT=$BUILD/checks ;;
    eco)
        final_stage=12_eco
        key_suffix=_eco
        CHECKS_OUT=$BUILD/checks/eco ;;
    *)
        echo "FAIL checks: unknown variant ${CHECK_VARIANT}"
        exit 1 ;;
esac

pass() {
    echo "PASS $key$key_suffix: $*"
    exit 0
}

fail() {
    echo "FAIL $key$key_suffix: $*"
    exit 1
}

# STAMP QUERY
# Make goals that a level's database rests on, one make call a line. The
# top rests on the engine's views as well as on its own stages.
stamp_goals() {
    case $variant-$1 in
        base-npc_engine) echo "npc_engine final" ;;
        base-npc_cluster) echo "npc_engine abstract"; echo "npc_cluster final" ;;
        eco-npc_engine) echo "npc_engine eco" ;;
        eco-npc_cluster) echo "npc_engine abstract eco-abstract eco-gds"; echo "npc_cluster eco" ;;
    esac
}

# The database of a level that the variant reads, when it and every stage
# before it match their stamps. Otherwise a line that names the first stale
# stage, and a false status. Make stops at that stage, and in query mode no
# stage runs.
current_database() {
    local query status stale
    mkdir -p "$CHECKS_OUT/$1"
    query=$CHECKS_OUT/$1/stamp_query.log
    : > "$query"
    stamp_goals "$1" | while read -r level goals; do
        make --no-print-directory -s -j1 DESIGN="$level" STAMP_QUERY=1 $goals < /dev/null >> "$query" 2>&1 || exit 1
    done
    status=$?
    stale=$(sed -n 's/^STALE \([^:]*\): \(.*\)$/\1 (\2)/p' "$query" | head -n 1)
    if [ -n "$stale" ]; then
        echo "$final_stage of $1 is not current, first stale stage $stale"
        return 1
    fi
    if [ $status -ne 0 ] || ! grep -q "^CURRENT $1 $final_stage\( \|$\)" "$query"; then
        echo "the stamp query of $1 stopped without a verdict, see $query"
        return 1
    fi
    echo "$BUILD/$1/$final_stage.odb"
}

# SOURCES OF CACHED RESULTS
# A cached result keeps the digest of its sources, by name and content, in
# a file beside it. A checkout with the same content reuses the result.
sources_digest() {
    for file in "$@"; do
        if [ -f "$file" ]; then
            printf '%s ' "$file"
            sha256sum < "$file"
        else
            echo "missing $file"
        fi
    done | sha256sum | cut -d' ' -f1
}

# True when the result was written from the sources as they are now.
fresh() {
    local result
    result=$1
    shift
    [ -s "$result" ] && [ -s "$result.sources" ] || return 1
    [ "$(cat "$result.sources")" = "$(sources_digest "$@")" ]
}

# Records the sources that a result was written from.
remember() {
    local result
    result=$1
    shift
    sources_digest "$@" > "$result.sources"
}

# Sources of the four-state run, whose log also gives the refill figure.
unknowns_sources="rtl/*/*.v checks/reset_unknowns_tb.sv"

# For drivers that give several verdicts.
failures=0
verdict() {
    if [ "$2" -ne 0 ]; then
        echo "PASS $1$key_suffix: $3"
    else
        echo "FAIL $1$key_suffix: $3"
        failures=$((failures + 1))
    fi
}

# Arithmetic on decimals: calc EXPRESSION prints its value.
calc() {
    awk "BEGIN { print ($1) }"
}
