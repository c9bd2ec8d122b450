BUILD=${BUILD:-build}
CHECKS_OUT=$BUILD/checks

pass() {
    echo "PASS $key: $*"
    exit 0
}

fail() {
    echo "FAIL $key: $*"
    exit 1
}

# Latest numbered stage database of a level, as "NUMBER PATH". A stage
# older than the one before it is stale, since that one was run again, so
# the walk stops there.
latest_database() {
    ls "$BUILD/$1"/[0-9]*_*.odb 2>/dev/null \
        | awk -F/ '{ split($NF, part, "_"); print part[1] + 0, $0 }' \
        | sort -n -k1,1 \
        | while read -r number path; do
            stamp=$(stat -c %Y "$path")
            [ -n "${previous:-}" ] && [ "$stamp" -lt "$previous" ] && break
            previous=$stamp
            echo "$number $path"
        done | tail -n 1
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
        echo "PASS $1: $3"
    else
        echo "FAIL $1: $3"
        failures=$((failures + 1))
    fi
}

# Arithmetic on decimals: calc EXPRESSION prints its value.
calc() {
    awk "BEGIN { print ($1) }"
}

# Latest database of a level as "NUMBER PATH", or a failure naming the level.
database_of() {
    latest=$(latest_database "$1")
    [ -n "$latest" ] || fail "no database in $BUILD/$1"
    echo "$latest"
}
