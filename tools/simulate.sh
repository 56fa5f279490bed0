#!/bin/sh
# Simulation of a check's testbench
# Runs four-state from X, or for netlist-random two-state from a random state
# of the design under test. Netlists run with the cell models' timing paths off.
set -eu

if [ $# -lt 4 ]; then
    echo "simulate.sh: usage: simulate.sh rtl|netlist|netlist-random FILES.f TOP SEED [PLUSARGS...]"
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
    netlist-random) options="-nospecify --threads 2 --two-state=random:$seed --two-state-module nador_l1d" ;;
    *) echo "simulate.sh: unknown kind $kind"; exit 2 ;;
esac

exec poppy sim -f "$files" --top "$top" --seed "$seed" $options "$@"
