#!/bin/sh
set -u
if [ $# -lt 2 ]; then
    echo "usage: four_state.sh TOP FILE_LIST [+PLUSARG...]" >&2
    exit 2
fi
top=$1
list=$2
shift 2
exec "${SIM_EXE:-poppy}" sim --top "$top" --threads "${THREADS:-4}" -f "$list" "$@"
