#!/usr/bin/env bash
# ============================================================
# simulate.sh : four-state simulator commands for the benches
# ============================================================
# simulate.sh build|run|netlist|trace BENCH CACHE THREADS FILES... [+PLUSARGS...]

set -u

action=$1
bench=$2
cache=$3
threads=$4
shift 4

case $action in
    build)
        exec poppy sim --lint-only --top "$bench" --timescale 1ns/1ps -DFUNCTIONAL \
            --build-threads "$threads" --cache "$cache" "$@"
        ;;
    run)
        exec poppy sim --top "$bench" --timescale 1ns/1ps -DFUNCTIONAL \
            --threads "$threads" --seed 1 --cache "$cache" "$@"
        ;;
    netlist)
        exec poppy sim --top "$bench" --timescale 1ns/1ps -nospecify \
            --threads "$threads" --seed 1 --cache "$cache" "$@"
        ;;
    trace)
        exec poppy sim --top "$bench" --timescale 1ns/1ps -nospecify \
            --threads "$threads" --seed 1 --cache "$cache" "$@" +vcd_arrays
        ;;
    *)
        echo "simulate.sh: unknown action $action"
        exit 2
        ;;
esac
