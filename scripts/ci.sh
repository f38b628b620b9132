#!/usr/bin/env bash
# Runs every integration step, even after a failure, and ends with the pass and fail counts.
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -25 build/ci/$name.log | sed 's/^/    /'
    fi
}

# Sign-off's own verdict line decides, since --only ends on SIGNOFF PARTIAL.
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run $config -j 8 --out $out "$@" | tee $out.txt
    tail -1 $out.txt | grep -q "^SIGNOFF PARTIAL"
}

step model make model-test
step bench_long make bench-long
step function signoff_step signoff/abaya_bf.toml build/ci/signoff_function --only lock,design,bench,coverage,mutants
step flow make place
step floorplan make check-floorplan
step floorplan_refuses_bad_input make check-floorplan-bad
step equivalence make equivalence
step early signoff_step signoff/abaya_bf.toml build/ci/signoff_early --early build/flow/6_detail_place.def

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
