#!/bin/bash
# Lane unit tests

build=${1:-build/lanes}
cases=$build/cases
failed=0
passed=0

# run one case and keep its log
run() {
    local name=$1
    shift
    echo "== $name"
    if timeout 1200 "$@" > "$build/$name.log" 2>&1; then
        tail -1 "$build/$name.log"
        passed=$((passed + 1))
    else
        grep -m 5 FAIL "$build/$name.log"
        tail -1 "$build/$name.log"
        echo "$name: FAILED (log in $build/$name.log)"
        failed=$((failed + 1))
    fi
}

# a check must fail on bad input
expect_failure() {
    local name=$1
    shift
    echo "== $name (must fail)"
    if timeout 600 "$@" > "$build/$name.log" 2>&1; then
        echo "$name: the check passed on bad input"
        failed=$((failed + 1))
    else
        echo "$name: failed as it must"
        passed=$((passed + 1))
    fi
}

for seed in 1 2; do
    run reg_offsets_$seed $build/obj_reg/tb_registration $cases/reg_offsets.in $cases/reg_offsets.exp $seed
    run reg_ramp_$seed $build/obj_reg/tb_registration $cases/reg_ramp.in $cases/reg_ramp.exp $seed
done
run cmp_regions $build/obj_cmp3/tb_compare $cases/cmp_regions.in $cases/cmp_regions.exp 1
run cmp_sixteen $build/obj_cmp4/tb_compare $cases/cmp_sixteen.in $cases/cmp_sixteen.exp 1
for seed in 1 2; do
    run ext_blobs_$seed $build/obj_ext/tb_extract $cases/ext_blobs.in $cases/ext_blobs.exp $seed
done
run ext_limit $build/obj_ext/tb_extract $cases/ext_limit.in $cases/ext_limit.exp 1 paced
for seed in 1 2; do
    run ext_overrun_$seed $build/obj_ext/tb_extract $cases/ext_overrun.in $cases/ext_overrun.exp $seed
done
run ext_gap $build/obj_ext/tb_extract $cases/ext_gap.in $cases/ext_gap.exp 1
run ext_ties $build/obj_ext/tb_extract $cases/ext_ties.in $cases/ext_ties.exp 2
run ext_history $build/obj_ext/tb_extract $cases/ext_history.in $cases/ext_history.exp 1 paced
run pipe_defects $build/obj_pipe/tb_pipeline $cases/pipe_defects.in $cases/pipe_defects.exp 1
run pipe_reset $build/obj_pipe/tb_pipeline $cases/pipe_reset.in $cases/pipe_reset.exp 3
run pipe_offsets $build/obj_pipe/tb_pipeline $cases/pipe_offsets.in $cases/pipe_offsets.exp 2
# vvp ends with status 0 even after $finish(1), so its verdict line decides
run icarus_reg_ramp bash -c 'vvp -n "$0" "$1" "$2" | tee /dev/stderr | grep -q "^icarus registration: PASSED"' \
    $build/tb_reg_icarus.vvp +in=$cases/reg_ramp.in +exp=$cases/reg_ramp.exp

# corrupt one expected row header, one expected record, each expected drop count, the labeller
# overflow flag of a swath record and the count of crops made
sed '2s/ \([0-9a-f]*\) / 0badf00d /' $cases/reg_ramp.exp > $build/bad_reg_ramp.exp
expect_failure bad_registration $build/obj_reg/tb_registration $cases/reg_ramp.in $build/bad_reg_ramp.exp
sed '0,/^REC /s/^REC \([0-9a-f]*\) \([0-9a-f]*\)/REC \1 deadbeef/' $cases/pipe_defects.exp > $build/bad_pipe_defects.exp
expect_failure bad_pipeline $build/obj_pipe/tb_pipeline $cases/pipe_defects.in $build/bad_pipe_defects.exp 1
sed 's/^COUNT run_drops .*/COUNT run_drops 0/' $cases/ext_limit.exp > $build/bad_ext_limit.exp
expect_failure bad_run_drops $build/obj_ext/tb_extract $cases/ext_limit.in $build/bad_ext_limit.exp 1 paced
sed 's/^COUNT crop_drops .*/COUNT crop_drops 0/' $cases/ext_limit.exp > $build/bad_ext_crops.exp
expect_failure bad_crop_drops $build/obj_ext/tb_extract $cases/ext_limit.in $build/bad_ext_crops.exp 1 paced
sed 's/^\(REC [0-9a-f]* [0-9a-f]*\)0402 /\10102 /' $cases/ext_overrun.exp > $build/bad_ext_overrun.exp
expect_failure bad_swath_flags $build/obj_ext/tb_extract $cases/ext_overrun.in $build/bad_ext_overrun.exp 1
sed 's/^COUNT crops_made .*/COUNT crops_made 0/' $cases/ext_history.exp > $build/bad_ext_history.exp
expect_failure bad_crops_made $build/obj_ext/tb_extract $cases/ext_history.in $build/bad_ext_history.exp 1 paced
expect_failure missing_case $build/obj_ext/tb_extract $cases/no_such_case.in $cases/no_such_case.exp

echo "lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
