#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

signoff_verdict() {
    local verdict
    verdict=$("$@" 2>&1 | tee /dev/stderr | tail -n 1)
    case "$verdict" in
        "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*|"SIGNOFF PASS"*) return 0 ;;
        *) return 1 ;;
    esac
}

# COMPACT OUTLINE
# The derivative's flow runs beside the release's, on its own cores, and its
# results are read once the release's steps are done.
mkdir -p build
make CONFIG=spc synth > build/ci_synth.log 2>&1 || { cat build/ci_synth.log; exit 1; }
compact_steps() {
    step "compact: flow to global placement" make CONFIG=spc_compact gpl-check
    step "compact: signoff early" signoff_verdict signoff run signoff/spc_compact.toml --early build/spc_compact/3_place_gp.odb
    step "compact: detailed placement" make CONFIG=spc_compact build/spc_compact/3_place.odb
    step "compact: outline goal" signoff_verdict signoff run signoff/spc_compact.toml -D database=build/spc_compact/3_place.odb --only lock,design,bench,placement,goals --out build/signoff/ci-compact-goals
    step "compact: floorplan and scan targets" make CONFIG=spc_compact check-floorplan
    step "compact: power feed points on the M9 straps" make CONFIG=spc_compact check-power-sources
    echo "$passed $failed ${failures[*]:-}" > build/ci_compact.result
}
compact_steps > build/ci_compact.log 2>&1 &
compact_job=$!

# FAST GRADE
# Its own synthesis and floorplan, on which the early checks hold the fast
# grade's SDC to its limits. It runs beside the other two lanes.
fast_steps() {
    step "fast grade: synthesis and floorplan" make CONFIG=spc_fast CPUS=0-6 floorplan
    step "fast grade: signoff early" signoff_verdict signoff run signoff/spc_fast.toml --early build/spc_fast/2_floorplan.odb
    echo "$passed $failed ${failures[*]:-}" > build/ci_fast.result
}
fast_steps > build/ci_fast.log 2>&1 &
fast_job=$!

# RELEASE OUTLINE
# The goals include the outline, which needs a layout, so the function
# checks run on the detailed placement once the flow has built it.
step "flow to global placement" make gpl-check
step "detailed placement" make build/spc/3_place.odb
step "signoff function" signoff_verdict signoff run signoff/spc.toml -D database=build/spc/3_place.odb --only lock,design,bench,coverage,mutants,placement,goals --out build/signoff/ci-function
step "B revision function" signoff_verdict bash -c "make eco-rtl && signoff run signoff/spc_b.toml --only design,bench,coverage,mutants --out build/signoff/ci-b-function"
step "signoff early" signoff_verdict signoff run signoff/spc.toml --early build/spc/3_place_gp.odb
step "floorplan and scan targets" make check-floorplan
step "power feed points on the M9 straps" make check-power-sources
step "own checks fail on bad input" make check-selftest

wait "$compact_job"
cat build/ci_compact.log
if [ -f build/ci_compact.result ]; then
    read -r compact_passed compact_failed compact_failures < build/ci_compact.result
    passed=$((passed + compact_passed))
    failed=$((failed + compact_failed))
    [ -n "$compact_failures" ] && failures+=("compact lane: $compact_failures")
else
    failed=$((failed + 1))
    failures+=("compact lane: no result")
fi

wait "$fast_job"
cat build/ci_fast.log
if [ -f build/ci_fast.result ]; then
    read -r fast_passed fast_failed fast_failures < build/ci_fast.result
    passed=$((passed + fast_passed))
    failed=$((failed + fast_failed))
    [ -n "$fast_failures" ] && failures+=("fast lane: $fast_failures")
else
    failed=$((failed + 1))
    failures+=("fast lane: no result")
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
