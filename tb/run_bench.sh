#!/usr/bin/env bash
# ============================================================
# run_bench.sh : build and run the testbenches
# ============================================================

set -u

# simulator, bench and runs
mode=${1:-verilator}
which=${2:-all}
shift $(( $# > 2 ? 2 : $# ))
only="$*"

root=${BENCH_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
cd "$root"

# grade: base, or fast with the split 1024-word macros and a 9.803 ns clock
grade=${BENCH_GRADE:-base}
case $grade in
    base)
        work=${BENCH_WORK:-build/bench/$mode}
        period=11.347
        macro=RM_IHPSG13_1P_2048x64_c2_bm_bist
        grade_define=""
        ;;
    fast)
        work=${BENCH_WORK:-build/fast/bench/$mode}
        period=9.803
        macro=RM_IHPSG13_1P_1024x64_c2_bm_bist
        grade_define=-DMTD_GRADE_FAST
        ;;
    *)
        echo "unknown grade $grade, expected base or fast"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac

rtl_dir=${BENCH_RTL:-rtl}
tb_dir=${BENCH_TB:-tb}
plusargs=${BENCH_PLUSARGS:-}
threads=4
mkdir -p "$work"

# runs; the sign-off bench takes the first twelve top runs, an extra bench the rest
top_runs="workload backpressure reset_core reset_ring reset_both ring_reset_sweep extents map_learning
          config_mid_cpi pulse_abort power_cycle stall_order markers_lost power_glitch header_order
          reset_stopped window_bound long_stall ring_window ring_deferred stall_skip power_mid_cpi"
part_runs="workload stop sweep_ends participation clock_gate hysteresis markers_lost"

sram_runs="directed"

# bad inputs, run only when named, which must fail
top_bad_runs="markers_lost_bad quiet_bad"
part_bad_runs="markers_lost_bad"
sram_bad_runs="sram_select_bad"

# sources
: "${PDK_ROOT:?PDK_ROOT must name the PDK folder}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/$macro.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $tb_dir/mtd_cells.v"
rtl=$(ls "$rtl_dir"/*.v "$rtl_dir"/*.sv 2>/dev/null)
if [ -z "$rtl" ]; then
    echo "no RTL in $rtl_dir/"
    echo "0 passed, 1 failed"
    exit 1
fi

# The benches' probes inside the design are left out of the sign-off
# bench, which must not reach into it. BENCH_DEFINES="" builds that bench.
defines="${BENCH_DEFINES--DMTD_GATE_WATCH} $grade_define"

# The wrapper bench always takes the split macros and the fast clock,
# whatever the grade.
sram_files="-DMTD_GRADE_FAST $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_bad_wrapper=tests/cases/sram_wrapper/select_every_access.v

passed=0
failed=0
summary=""

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------
# Each build takes the source list in $files and its folder name in $target.
build() {
    local bench=$1
    if [ "$mode" = verilator ]; then
        verilator --binary --timing --assert --timescale 1ns/1ps -j $threads -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --top-module "$bench" -Mdir "$work/$target" \
            $files "$tb_dir/$bench.sv" > "$work/$target.build.log" 2>&1
    else
        tools/simulate.sh build "$bench" "$work/cache" $threads $files "$tb_dir/$bench.sv" \
            > "$work/$target.build.log" 2>&1
    fi
}

# ------------------------------------------------------------
# One run; passes on a last bench line of BENCH PASS with no error
# ------------------------------------------------------------
run() {
    local bench=$1
    local name=$2
    local log="$work/$bench.$name.log"
    local start
    local seconds
    local verdict
    start=$(date +%s.%N)
    if [ "$mode" = verilator ]; then
        "$work/$target/V$bench" "+test=$name" $plusargs "+period_ns=$period" > "$log" 2>&1
    else
        tools/simulate.sh run "$bench" "$work/cache" $threads $files "$tb_dir/$bench.sv" \
            "+test=$name" $plusargs "+period_ns=$period" > "$log" 2>&1
    fi
    local status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')

    # the simulator's own closing report lines start with "- "
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    verdict=PASS
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
        || grep -q 'BENCH FAIL\|BENCH ERROR\|%Error\|Assertion failed\|\$error' "$log"; then
        verdict=FAIL
    fi
    if [ $verdict = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    local figures
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-4s %-12s %-18s %6.2f s  %s\n' "$verdict" "$bench" "$name" "$seconds" "$figures"
    summary="$summary$verdict $bench $name $seconds\n"
}

run_bench() {
    local bench=$1
    local runs=$2
    if ! build "$bench"; then
        echo "FAIL build $bench, see $work/$target.build.log"
        tail -20 "$work/$target.build.log"
        failed=$((failed + 1))
        return
    fi
    local total_start
    total_start=$(date +%s.%N)
    local name
    for name in $runs; do
        if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
            continue
        fi
        run "$bench" "$name"
    done
    for name in $3; do
        if echo " $only " | grep -q " $name "; then
            run "$bench" "$name"
        fi
    done
    printf '%s: %s s of runs\n' "$bench" "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')"
}

files="$defines $models $rtl"
if [ "$which" = all ] || [ "$which" = top ]; then
    target=mtd_top_tb
    run_bench mtd_top_tb "$top_runs" "$top_bad_runs"
fi
if [ "$which" = all ] || [ "$which" = part ]; then
    target=mtd_part_tb
    run_bench mtd_part_tb "$part_runs" "$part_bad_runs"
fi

# The bad wrapper replaces the real one in a build of its own.
if [ "$which" = all ] || [ "$which" = sram ]; then
    period=9.803
    files="$sram_files $rtl_dir/mtd_sram.v"
    target=mtd_sram_tb
    run_bench mtd_sram_tb "$sram_runs" ""
    if echo " $only " | grep -q " sram_select_bad "; then
        files="$sram_files $sram_bad_wrapper"
        target=mtd_sram_tb_bad
        run_bench mtd_sram_tb "" "$sram_bad_runs"
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
