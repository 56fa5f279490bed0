#!/bin/sh
# Simulation of a check's testbench
# Runs four-state: from X, with the cell models' timing paths off for netlists.
set -eu

if [ $# -lt 4 ]; then
    echo "simulate.sh: usage: simulate.sh rtl|netlist FILES.f TOP SEED [PLUSARGS...]"
    exit 2
fi
kind=$1
files=$2
top=$3
seed=$4
shift 4

case $kind in
    rtl) options="--threads 1" ;;
    netlist) options="-nospecify --threads 2" ;;
    *) echo "simulate.sh: unknown kind $kind"; exit 2 ;;
esac

exec poppy sim -f "$files" --top "$top" --seed "$seed" $options "$@"
