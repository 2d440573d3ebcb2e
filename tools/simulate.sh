#!/bin/sh
# Compile and run a bench in the simulator, four-state: simulate.sh FILE_LIST TOP SEED
# Exits 1 when the bench raises $error or an assertion fails.
exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify --timescale 1ns/1ps
