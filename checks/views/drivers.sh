#!/bin/bash
# ===========================================================================
# drivers.sh : timing models with and without input drivers compared
# ===========================================================================

# Usage: drivers.sh DESIGN VIEWS DRIVER_FREE_VIEWS CORNER...
# Each corner's model written with the signed-off driving cells on the data
# inputs (VIEWS/lib) must equal, byte for byte, the one written with every
# port undriven (DRIVER_FREE_VIEWS/lib). A missing file is a miss.
set -u
design=$1
views=$2
free=$3
shift 3
if [ $# -eq 0 ]; then
    echo "view drivers: no corner named"
    exit 1
fi

misses=0
for corner in "$@"; do
    signed=$views/lib/${design}_$corner.lib
    undriven=$free/lib/${design}_$corner.lib
    if [ ! -s "$signed" ] || [ ! -s "$undriven" ]; then
        echo "MISS $corner: $signed or $undriven is missing or empty"
        misses=$((misses + 1))
    elif cmp -s "$signed" "$undriven"; then
        echo "PASS $corner: the model is the same with and without input drivers"
    else
        line=$(cmp "$signed" "$undriven" | sed -n 's/.* line \([0-9]*\)$/\1/p')
        echo "MISS $corner: the models differ from line ${line:-?} on"
        misses=$((misses + 1))
    fi
done

if [ "$misses" -gt 0 ]; then
    echo "view drivers: $misses of $# corners miss"
    exit 1
fi
echo "view drivers: $# of $# corners pass"
