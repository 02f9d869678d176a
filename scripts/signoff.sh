#!/usr/bin/env bash
# Runs the whole sign-off and the project's own checks on every level, keeps
# going after a failure, and writes what failed.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff
summary=build/signoff/summary.txt
: > "$summary"

# Each layout is a lane: the sign-off runs of its base and B revision, then
# its own checks. SIGNOFF_FLAGS go to the compact and fast levels.
# The release's levels run without them, so their figures are checked
# against the recorded ones. With SIGNOFF_RELEASE=1 the release's levels run with --release,
# one run serving both the record check and the release bars; signoff does
# not take --release with --record, so the compact levels get release runs
# of their own once every lane is done, against the figures just recorded.
lane() {
    local config=$1 cpus=$2 flags=$3
    local lane_summary=build/signoff/summary_$config.txt
    : > "$lane_summary"

    step() {
        local name=$1
        shift
        echo "=== $name"
        if "$@"; then
            echo "passed: $name" >> "$lane_summary"
        else
            echo "FAILED: $name" >> "$lane_summary"
        fi
    }

    signoff_level() {
        local level=$1
        # Recording runs rewrite runs/signoff.csv, so they take turns.
        local turn=()
        [[ $flags == *--record* ]] && turn=(flock build/signoff/record.lock)
        "${turn[@]}" taskset -c "$cpus" signoff run "signoff/$level.toml" -j 7 $flags --out "build/signoff/$level" \
            > "build/signoff/$level.log" 2>&1
        cat "build/signoff/$level.log"
        tail -n 1 "build/signoff/$level.log" | grep -q "^SIGNOFF PASS"
    }

    local b="FINAL_DATABASE=build/${config}_b/6_final.odb"
    step "$config: signoff run" signoff_level "$config"
    step "${config}_b: signoff run" signoff_level "${config}_b"
    if [ "$config" = spc ]; then
        # The four-state check reads the RTL, which both outlines share.
        step "spc: four-state reset check" make check-xprop
        step "spc: four-state check rejects a skipped reset" make check-xprop-selftest
        step "spc_b: four-state reset check" make check-xprop XPROP_DESIGN=design_b.json XPROP_DIR=build/xprop_b
    fi
    step "$config: scan shift" make CONFIG=$config check-scan
    step "$config: scan shift rejects a wrong chain length" make CONFIG=$config check-scan-selftest
    step "$config: Vt mix" make CONFIG=$config check-vt
    step "$config: Vt mix rejects a 0% limit" make CONFIG=$config check-vt-selftest
    step "$config: floorplan and scan targets, routed" make CONFIG=$config check-floorplan-final
    step "$config: power feed points on the M9 straps" make CONFIG=$config check-power-sources
    step "$config: stage check stops on a tightened shift bound" make CONFIG=$config check-modes-selftest
    step "$config: timing models against the routed block" make CONFIG=$config check-views
    step "$config: timing model check rejects a damaged model" make CONFIG=$config check-views-selftest
    step "${config}_b: scan shift" make CONFIG=$config check-scan SCAN_DATABASE=build/${config}_b/6_final.odb SCAN_DIR=build/${config}_b/scan
    step "${config}_b: Vt mix" make CONFIG=$config check-vt $b
    step "${config}_b: floorplan and scan targets, routed" make CONFIG=$config check-floorplan-final $b
    step "${config}_b: timing models against the routed block" make CONFIG=$config check-views-b
}

release_flag=""
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && release_flag=--release

# The fast grade's layout runs on cores 7 to 14 while the release's and the
# compact lanes take cores 0 to 6 one after the other, so at most two
# detailed routes or ECOs meet. Its own lane follows its layout.
rm -f build/signoff/layout_fast_failed
make -k layout-spc_fast > build/signoff/layout_spc_fast.log 2>&1 || touch build/signoff/layout_fast_failed &
fast_layout=$!
{
    lane spc 0-6 "$release_flag" > build/signoff/lane_spc.log 2>&1
    lane spc_compact 0-6 "${SIGNOFF_FLAGS:-}" > build/signoff/lane_spc_compact.log 2>&1
} &
early_lanes=$!
wait "$fast_layout"
lane spc_fast 7-14 "${SIGNOFF_FLAGS:-}" > build/signoff/lane_spc_fast.log 2>&1 &
fast_lane=$!
wait "$early_lanes" "$fast_lane"

cat build/signoff/layout_spc_fast.log build/signoff/lane_spc.log build/signoff/lane_spc_compact.log build/signoff/lane_spc_fast.log

release_run() {
    local level=$1 cpus=$2
    taskset -c "$cpus" signoff run "signoff/$level.toml" -j 7 --release --out "build/signoff/${level}_release" \
        > "build/signoff/${level}_release.log" 2>&1
    if tail -n 1 "build/signoff/${level}_release.log" | grep -q "^SIGNOFF PASS"; then
        echo "passed: $level: signoff run --release" >> "build/signoff/summary_release_$level.txt"
    else
        echo "FAILED: $level: signoff run --release" >> "build/signoff/summary_release_$level.txt"
    fi
}
release_levels=""
if [ -n "$release_flag" ]; then
    release_levels="spc_compact spc_compact_b spc_fast spc_fast_b"
    rm -f build/signoff/summary_release_*.txt
    for pair in "spc_compact spc_compact_b" "spc_fast spc_fast_b"; do
        set -- $pair
        release_run "$1" 7-14 &
        first=$!
        release_run "$2" 0-6 &
        second=$!
        wait "$first" "$second"
        cat "build/signoff/${1}_release.log" "build/signoff/${2}_release.log"
    done
fi
if [ -f build/signoff/layouts_failed ]; then
    echo "FAILED: layouts of spc and spc_compact (see the make output above)" >> "$summary"
fi
if [ -f build/signoff/layout_fast_failed ]; then
    echo "FAILED: layout of spc_fast (build/signoff/layout_spc_fast.log)" >> "$summary"
fi
for config in spc spc_compact spc_fast; do
    cat "build/signoff/summary_$config.txt" >> "$summary" 2>/dev/null
    [ -s "build/signoff/summary_$config.txt" ] || echo "FAILED: $config lane wrote no result" >> "$summary"
done
for level in $release_levels; do
    cat "build/signoff/summary_release_$level.txt" >> "$summary" 2>/dev/null \
        || echo "FAILED: $level: release run wrote no result" >> "$summary"
done
cat "$summary"
! grep -q "^FAILED" "$summary"
