#!/bin/bash
set -euo pipefail

stamp=$1
outputs=$2
inputs=$3
log=$4
shift 4
name=$(basename "$stamp")

# DIGEST OF INPUTS AND SETTINGS
digest=$(
    for file in $inputs; do
        if [ ! -f "$file" ]; then
            echo "$name: missing input $file" >&2
            exit 1
        fi
        printf '%s ' "$file"
        sha256sum < "$file"
    done
    printf 'settings %s\n' "${STAMP_SETTINGS:-}"
    printf 'command %s\n' "$*"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

# UP TO DATE
current=yes
for file in $outputs; do
    [ -f "$file" ] || current=no
done
if [ $current = yes ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: up to date"
    exit 0
fi

# RUN
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: FAILED after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "$name: FAILED, $file was not written" >&2
        exit 1
    fi
done
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
