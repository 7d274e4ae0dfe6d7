#!/usr/bin/env bash
# usage, from anywhere: bash tests/unit/run_tile.sh [verilator|icarus|both]
set -u
cd "$(dirname "$0")/../.."

simulators=${1:-both}
build=${UNIT_BUILD:-build/tile_units}
mkdir -p "$build"

gate="rtl/clock_gate.v tests/unit/ICGx1_ASAP7_75t_R.v"
declare -A sources=(
    [regfile]="rtl/regfile.v $gate"
    [cell_buffer]="rtl/cell_buffer.v $gate"
    [bin_sums]="rtl/bin_sums.v $gate"
    [tile_rx]="rtl/tile_rx.v rtl/moments.v rtl/cell_buffer.v $gate"
    [tile_tx]="rtl/tile_tx.v $gate"
)

passed=0
failed=0

verdict() {
    if grep -v '^- ' "$2" 2>/dev/null | grep -v 'finish called' | tail -n 1 | grep -qx 'BENCH PASS'; then
        passed=$((passed + 1))
        echo "pass $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1 (log $2)"
    fi
}

for unit in regfile cell_buffer bin_sums tile_rx tile_tx; do
    bench=tests/unit/${unit}_tb.sv
    if [ "$simulators" != icarus ]; then
        log=$build/${unit}_verilator.log
        if verilator --binary --timing --assert -j 4 --top-module ${unit}_tb -Mdir $build/$unit \
                -o sim $bench ${sources[$unit]} > $build/${unit}_build.log 2>&1; then
            $build/$unit/sim > "$log" 2>&1
        else
            cp $build/${unit}_build.log "$log"
        fi
        verdict "$unit (verilator)" "$log"
    fi
    if [ "$simulators" != verilator ]; then
        log=$build/${unit}_icarus.log
        if iverilog -g2012 -o $build/${unit}.vvp $bench ${sources[$unit]} > "$log" 2>&1; then
            vvp -n $build/${unit}.vvp > "$log" 2>&1
        fi
        verdict "$unit (icarus)" "$log"
    fi
done

echo "$passed passed, $failed failed"
test $failed -eq 0
