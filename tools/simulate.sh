#!/usr/bin/env bash
# four-state simulation of a bench: FILELIST TOP SEED THREADS CELL_MODELS [NAME=VALUE ...]
# CELL_MODELS may be "-" for none; each NAME=VALUE overrides a parameter of the top
set -euo pipefail
files=$1 top=$2 seed=$3 threads=$4 cells=$5
shift 5
options=(-f "$files" --top "$top" --seed "$seed" --threads "$threads")
[ "$cells" = "-" ] || options+=(-v "$cells")
for setting in "$@"; do options+=(-G "$setting"); done
exec poppy sim "${options[@]}"
