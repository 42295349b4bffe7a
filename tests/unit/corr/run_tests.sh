#!/bin/bash
# Correlator unit tests

build=${1:-build/corr}
bench=$build/vl/tb_corr
short=$build/tb_corr_short.vvp
passed=0
failed=0
failed_names=""

for tool in "$bench" "$short"; do
    if [ ! -x "$tool" ] && [ ! -f "$tool" ]; then
        echo "test-corr: $tool is missing"
        exit 1
    fi
done
command -v vvp > /dev/null || { echo "test-corr: vvp is missing"; exit 1; }

# run one case and keep its log
run() {
    local name=$1
    shift
    echo "test-corr: $name"
    if timeout 900 "$@" > "$build/$name.log" 2>&1 && grep -q "PASS" "$build/$name.log"; then
        grep -E "checked on|longest time|reports no offsets|first transfer|STATUS reads|PASS" "$build/$name.log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        grep -m 5 "FAIL" "$build/$name.log" | sed 's/^/    /'
        echo "test-corr: $name FAILED, see $build/$name.log"
        failed=$((failed + 1))
        failed_names="$failed_names $name"
    fi
}

# a check must fail on bad input
must_fail() {
    local name=$1
    shift
    echo "test-corr: $name (must fail)"
    if timeout 900 "$@" > "$build/$name.log" 2>&1 && ! grep -q "FAIL" "$build/$name.log"; then
        echo "test-corr: $name passed on bad input"
        failed=$((failed + 1))
        failed_names="$failed_names $name"
    else
        grep -m 2 "FAIL" "$build/$name.log" | sed 's/^/    /'
        passed=$((passed + 1))
    fi
}

# scenarios from the model's head and receiver, in Verilator
run basic "$bench" --scenario basic --seed 1
run basic_wafer7 "$bench" --scenario basic --seed 2 --set seed=7
run basic_wafer11 "$bench" --scenario basic --seed 3 --set seed=11 --set dies=6,7,6
run table "$bench" --scenario table --seed 4
run crc "$bench" --scenario crc --seed 5
run loss "$bench" --scenario loss --seed 6
run tie "$bench" --scenario tie --seed 7
run short_block "$bench" --scenario short --seed 8
run burst "$bench" --scenario burst --seed 9
run no_stalls "$bench" --scenario basic --no-stalls
run disabled "$bench" --scenario disabled --seed 13
run gap "$bench" --scenario gap --seed 14
run corr_reset "$bench" --scenario reset --seed 10
run corr_reset_2 "$bench" --scenario reset --seed 11 --set seed=5
run px_reset "$bench" --scenario px-reset --seed 12
run swath_end "$bench" --scenario swath-end --seed 15

# the short case in Icarus, replaying vectors from the model
mkdir -p "$build/vectors"
run icarus_vectors "$bench" --scenario icarus --dump "$build/vectors"
run icarus_short vvp -n "$short" +vectors="$build/vectors"

# exact agreement with the model's engine without stalls
run model_exact "$bench" --scenario basic --no-stalls

# every check once on bad input
must_fail bad_offset "$bench" --scenario basic --no-stalls --corrupt offset
must_fail bad_model "$bench" --scenario basic --no-stalls --corrupt model
mkdir -p "$build/bad_vectors"
cp "$build"/vectors/* "$build/bad_vectors/"
sed -i '1s/^\(.\)/f/' "$build/bad_vectors/expect.hex"
must_fail bad_icarus vvp -n "$short" +vectors="$build/bad_vectors"
must_fail missing_vectors vvp -n "$short" +vectors="$build/no_such_folder"
must_fail unknown_scenario "$bench" --scenario no_such_scenario

echo "test-corr: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "test-corr: FAILED:$failed_names"
    exit 1
fi
echo "test-corr: PASSED"
