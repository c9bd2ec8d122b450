BUILD=${BUILD:-build}

# VARIANT
# The base stops at the final stage. The ECO runs on the frozen base and
# writes its own stage after it, and its figures go under keys of their own.
case ${CHECK_VARIANT:-base} in
    base)
        last_stage=11
        final_stage=11_final
        key_suffix=""
        wanted=""
        CHECKS_OUT=$BUILD/checks ;;
    eco)
        last_stage=12
        final_stage=12_eco
        key_suffix=_eco
        wanted="current 12_eco "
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

# Latest numbered stage database of a level, as "NUMBER PATH". A stage
# older than the one before it is stale, since that one was run again, so
# the walk stops there. The ECO takes only its own stage.
latest_database() {
    ls "$BUILD/$1"/[0-9]*_*.odb 2>/dev/null \
        | awk -F/ -v last="$last_stage" '{ split($NF, part, "_"); if (part[1] + 0 <= last) print part[1] + 0, $0 }' \
        | sort -n -k1,1 \
        | while read -r number path; do
            stamp=$(stat -c %Y "$path")
            [ -n "${previous:-}" ] && [ "$stamp" -lt "$previous" ] && break
            previous=$stamp
            echo "$number $path"
        done | tail -n 1 | grep "/${wanted:+$final_stage}"
}

# True when the first file exists and is newer than every other file.
fresh() {
    target=$1
    shift
    [ -s "$target" ] || return 1
    for source in "$@"; do
        [ "$source" -nt "$target" ] && return 1
    done
    return 0
}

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
