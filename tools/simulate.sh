#!/bin/bash
# Four-state netlist simulation without delays
# usage: tools/simulate.sh TOP FILE_LIST THREADS
set -euo pipefail
top=$1
file_list=$2
threads=${3:-2}
exec poppy sim --timescale 1ns/1ps -nospecify -f "$file_list" --top "$top" --seed 1 --threads "$threads"
