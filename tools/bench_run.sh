#!/usr/bin/env bash
# ---------------------------------------------------------------------
# bench_run.sh  One testbench run in Poppy, in four states
# ---------------------------------------------------------------------

# Usage: bench_run.sh FILELIST TOP SEED CACHE_DIR PLUSARGS...
# Poppy compiles and runs at once, without the cells' timing blocks, and
# exits 1 on $error or a failed assertion.
set -euo pipefail
files=$1 top=$2 seed=$3 cache=$4
shift 4
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --build-threads 3 \
  --cache "$cache" "$@"
