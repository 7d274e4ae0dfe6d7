#!/usr/bin/env bash
# usage, from anywhere: bash tests/unit/run_arith.sh [verilator|icarus|both]
set -u
cd "$(dirname "$0")/../.."

simulators=${1:-both}
build=${UNIT_BUILD:-build/arith/units}
mkdir -p "$build"

declare -A sources=(
    [fma]="rtl/fma.v"
    [rcp]="rtl/rcp.v rtl/rcp_table.v"
    [gauss]="rtl/gauss.v rtl/gauss_table.v"
    [int_to_float]="rtl/int_to_float.v"
    [float_to_bin]="rtl/float_to_bin.v"
    [float_to_fixed]="rtl/float_to_fixed.v"
)

passed=0
failed=0

verdict() {
    if [ "$(tail -n 1 "$2" 2>/dev/null)" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "pass $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1 (log $2)"
    fi
}

# the model's self-test, and the generated tables and vectors against the model
for step in "model/fp32.py" "model/gen_tables.py --check" "model/gen_fp_vectors.py --check" \
        "tests/unit/gen_fma_corners.py --check"; do
    log=$build/$(basename ${step%% *} .py).log
    if python3 $step > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $step"
    else
        failed=$((failed + 1))
        echo "FAIL $step (log $log)"
    fi
done

# the fma bench runs twice, on the random vectors and on the directed corners
declare -A runs=([fma_corners]="+vectors=tests/unit/fma_corners.hex")

for run in fma fma_corners rcp gauss int_to_float float_to_bin float_to_fixed; do
    unit=${run%_corners}
    bench=tests/unit/${unit}_tb.sv
    if [ "$simulators" != icarus ]; then
        log=$build/${run}_verilator.log
        if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "${unit}_tb" \
            -Mdir "$build/obj_$unit" "$bench" ${sources[$unit]} > "$build/${unit}_build.log" 2>&1; then
            "$build/obj_$unit/V${unit}_tb" +verilator+quiet ${runs[$run]:-} 2>&1 | grep -v '^- ' > "$log"
        else
            cp "$build/${unit}_build.log" "$log"
        fi
        verdict "$run verilator" "$log"
    fi
    if [ "$simulators" != verilator ]; then
        log=$build/${run}_icarus.log
        if iverilog -g2012 -o "$build/${unit}_tb.vvp" "$bench" ${sources[$unit]} > "$log" 2>&1; then
            vvp -n "$build/${unit}_tb.vvp" ${runs[$run]:-} 2>&1 | grep -v -e 'finish called' -e 'Not enough words' > "$log"
        fi
        verdict "$run icarus" "$log"
    fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
