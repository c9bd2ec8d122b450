#!/bin/sh
set -u
if [ $# -lt 4 ]; then
    echo "usage: scan_sim.sh TOP INCLUDE_DIR CELL_MODELS FILE... [+PLUSARG...]" >&2
    exit 2
fi
top=$1
include=$2
cells=$3
shift 3

# Specify blocks are left out, so that only the cell functions run, from
# unknown.
exec "${SIM_EXE:-poppy}" sim -nospecify --top "$top" -I "$include" --threads "${THREADS:-4}" -v "$cells" "$@"
