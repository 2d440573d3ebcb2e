#!/bin/sh
# Run a bench in the simulator, four-state, with the switching activity of one scope written as a SAIF:
# simulate_activity.sh FILE_LIST TOP SAIF SCOPE FROM_PS [PLUSARGS]
# The activity counts from FROM_PS (picoseconds) to the end of the run.
files=$1
top=$2
saif=$3
scope=$4
from=$5
shift 5
exec poppy sim -f "$files" --top "$top" --seed 1 -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from" "$@"
