#!/usr/bin/env bash
# Runs the whole sign-off and the project's own checks on both revisions,
# keeps going after a failure, and writes what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

summary=build/signoff/summary.txt
mkdir -p build/signoff
: > "$summary"
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "passed: $name" >> "$summary"
    else
        echo "FAILED: $name" >> "$summary"
        failed=$((failed + 1))
    fi
}

signoff_verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q "^SIGNOFF PASS"
}

# The B revision's run goes in the background beside the base's, except
# when the runs record their figures, since both write runs/signoff.csv.
b_run() {
    signoff run signoff/spc_b.toml -j 7 ${SIGNOFF_FLAGS:-} --out build/signoff/full_b > build/signoff/full_b.log 2>&1
}
b_job=""
if [[ "${SIGNOFF_FLAGS:-}" != *--record* ]]; then
    b_run &
    b_job=$!
fi

b_verdict() {
    if [ -n "$b_job" ]; then
        wait "$b_job"
    else
        b_run
    fi
    cat build/signoff/full_b.log
    tail -n 1 build/signoff/full_b.log | grep -q "^SIGNOFF PASS"
}

# BASE REVISION
step "spc: signoff run" signoff_verdict build/signoff/full.log signoff run signoff/spc.toml -j 7 ${SIGNOFF_FLAGS:-} --out build/signoff/full
step "spc: scan shift" make check-scan
step "spc: scan shift rejects a wrong chain length" make check-scan-selftest
step "spc: four-state reset check" make check-xprop
step "spc: four-state check rejects a skipped reset" make check-xprop-selftest
step "spc: Vt mix" make check-vt
step "spc: Vt mix rejects a 0% limit" make check-vt-selftest
step "spc: floorplan and scan targets, routed" make check-floorplan-final
step "spc: stage check stops on a tightened shift bound" make check-modes-selftest
step "spc: timing models against the routed block" make check-views
step "spc: timing model check rejects a damaged model" make check-views-selftest

# B REVISION
B="FINAL_DATABASE=build/spc_b/6_final.odb"
step "spc_b: signoff run" b_verdict
step "spc_b: scan shift" make check-scan SCAN_DATABASE=build/spc_b/6_final.odb SCAN_DIR=build/scan_b
step "spc_b: four-state reset check" make check-xprop XPROP_DESIGN=design_b.json XPROP_DIR=build/xprop_b
step "spc_b: Vt mix" make check-vt $B
step "spc_b: floorplan and scan targets, routed" make check-floorplan-final $B
step "spc_b: timing models against the routed block" make check-views-b

cat "$summary"
[ "$failed" -eq 0 ]
