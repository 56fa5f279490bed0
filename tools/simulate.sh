#!/bin/sh
# Simulation of a check's testbench
set -eu

if [ $# -lt 4 ]; then
    echo "simulate.sh: usage: simulate.sh rtl|rtl-random|netlist|netlist-random FILES.f TOP SEED [PLUSARGS...]"
    exit 2
fi
kind=$1
files=$2
top=$3
seed=$4
shift 4

# Choose the start state and timing
# A -random run starts the design two-state from random values, so that logic
# behind clock gates with unknown enables can be judged from real states.
case $kind in
    rtl) options="--threads 1" ;;
    rtl-random) options="--threads 1 --two-state=random:$seed --two-state-module nador_l1d" ;;
    netlist) options="-nospecify --threads 2" ;;
    netlist-random) options="-nospecify --threads 2 --two-state=random:$seed --two-state-module nador_l1d" ;;
    *) echo "simulate.sh: unknown kind $kind"; exit 2 ;;
esac

exec poppy sim -f "$files" --top "$top" --seed "$seed" $options "$@"
