#!/usr/bin/env bash
# usage, from anywhere: bash tests/unit/run_collect.sh [verilator|icarus|both] [rtl folder]
set -u
cd "$(dirname "$0")/../.."

simulators=${1:-both}
rtl=${2:-rtl}
build=build/collect_unit
mkdir -p "$build"

sources="$rtl/dispatch.v $rtl/collect.v $rtl/fma.v $rtl/rcp.v $rtl/rcp_table.v $rtl/int_to_float.v
         $rtl/float_to_fixed.v $rtl/clock_gate.v tests/unit/ICGx1_ASAP7_75t_R.v"
bench=tests/unit/collect_tb.sv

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

# the job table against the model
log=$build/collect_gen.log
if python3 tests/unit/collect_gen.py --check > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass collect_gen.py --check"
else
    failed=$((failed + 1))
    echo "FAIL collect_gen.py --check (log $log)"
fi

if [ "$simulators" != icarus ]; then
    log=$build/collect_verilator.log
    if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module collect_tb \
            -Mdir $build/obj -o sim $bench $sources > $build/collect_build.log 2>&1; then
        $build/obj/sim > "$log" 2>&1
    else
        cp $build/collect_build.log "$log"
    fi
    verdict "collect (verilator)" "$log"
fi
if [ "$simulators" != verilator ]; then
    log=$build/collect_icarus.log
    if iverilog -g2012 -o $build/collect.vvp $bench $sources > "$log" 2>&1; then
        vvp -n $build/collect.vvp > "$log" 2>&1
    fi
    verdict "collect (icarus)" "$log"
fi

echo "$passed passed, $failed failed"
test $failed -eq 0
