#!/usr/bin/env bash
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads "${SIMULATE_THREADS:-4}" "$@"
