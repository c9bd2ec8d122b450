#!/bin/bash
set -euo pipefail

stamp=$1
outputs=$2
inputs=$3
shift 4
name=$(basename "$stamp")
if [ "$(basename "$(dirname "$stamp")")" = stamps ]; then
    name="$(basename "$(dirname "$(dirname "$stamp")")") $name"
fi

stale() {
    echo "STALE $name: $*"
    exit 1
}

# DIGEST OF INPUTS AND SETTINGS
# Formed exactly as flow/stamp.sh forms it. The query cannot live in that
# script, because every stage hashes the script and the Makefile among its
# inputs, and an edit to either would run every stage again.
for file in $inputs; do
    [ -f "$file" ] || stale "input $file is missing"
done
hashes=$(
    for file in $inputs; do
        printf '%s ' "$file"
        sha256sum < "$file"
    done
)
digest_of() {
    text=$(
        [ -z "$hashes" ] || printf '%s\n' "$hashes"
        printf 'settings %s\n' "${STAMP_SETTINGS:-}"
        printf 'command %s\n' "$1"
    )
    printf '%s\n' "$text" | sha256sum | cut -d' ' -f1
}

# VERDICT
for file in $outputs; do
    [ -f "$file" ] || stale "output $file is missing"
done
[ -f "$stamp" ] || stale "no stamp in $stamp"
stamped=$(cat "$stamp")
command="$*"
[ "$(digest_of "$command")" = "$stamped" ] && { echo "CURRENT $name"; exit 0; }

# OTHER THREAD COUNTS
# A stage run at another thread count is current. The count is part of the
# command, but the stages before the clock tree write the same database at
# any count, and the later ones run at a count of their own.
if [[ $command =~ ^(.* -threads )[0-9]+( .*)$ ]]; then
    for count in $(seq 1 64); do
        if [ "$(digest_of "${BASH_REMATCH[1]}$count${BASH_REMATCH[2]}")" = "$stamped" ]; then
            echo "CURRENT $name (run at $count threads)"
            exit 0
        fi
    done
fi
stale "its inputs, settings or command differ from those of its stamp"
