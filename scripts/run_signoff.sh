#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/signoff_run
mkdir -p "$log_dir"
rm -f "$log_dir"/*.verdict
export TMPDIR=/tmp

# Run one step with its own log
step() {
    local name=$1
    shift
    echo "signoff: start $name at $(date +%H:%M:%S)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo pass > "$log_dir/$name.verdict"
        echo "signoff: pass $name"
    else
        echo FAIL > "$log_dir/$name.verdict"
        echo "signoff: FAIL $name (last lines of $log_dir/$name.log follow)"
        tail -n 20 "$log_dir/$name.log"
    fi
}

# Build the tile to GDS and its hand-off views
step tile-build make --no-print-directory tile-final tile-views tile-route-image

# Sign off the tile while the engine is built
# The engine reads the tile's views and GDS, not its sign-off run, so the two can overlap.
step tile-signoff signoff run signoff/bfn_tile.toml -j 4 --record --out build/signoff/bfn_tile_full &
tile_signoff=$!
step engine-build make --no-print-directory engine-final engine-views engine-congestion-image engine-route-image
wait $tile_signoff

# Sign off the engine while the project's own checks run
# The engine's run takes eight cores and the checks the rest; both read only final files.
# Each whole run writes its figures to runs/signoff.csv. When the engine did not build, none of
# them runs: a make target among the checks would start the failed stage again.
steps="tile-build tile-signoff engine-build engine-signoff tile-checks engine-checks clock-check scan-shift flat-timing four-state"
if [ "$(cat "$log_dir/engine-build.verdict" 2>/dev/null)" = pass ]; then
    step engine-signoff signoff run signoff/bfn_engine.toml -j 8 --record --out build/signoff/bfn_engine_full &
    engine_signoff=$!

    # Run the project's own checks, each with its case that must fail
    step tile-checks make --no-print-directory -k tile-checks tile-checks-negative
    step engine-checks make --no-print-directory -k engine-check-floorplan engine-check-floorplan-negative engine-check-slvt
    step clock-check make --no-print-directory -k check-clocks check-clocks-negative
    step scan-shift make --no-print-directory -k check-scan-tile check-scan-engine check-scan-negative
    step flat-timing make --no-print-directory -k -j 4 flat-timing flat-timing-negative
    step four-state make --no-print-directory -k four-state four-state-negative
    wait $engine_signoff
else
    for name in engine-signoff tile-checks engine-checks clock-check scan-shift flat-timing four-state; do
        echo FAIL > "$log_dir/$name.verdict"
        echo "signoff: FAIL $name, not run since the engine did not build"
    done
fi

# Summarise
# A step without a verdict crashed the script or never ran, and counts as failed.
failed=0
total=0
for name in $steps; do
    verdict=$(cat "$log_dir/$name.verdict" 2>/dev/null || echo FAIL)
    echo "signoff: $verdict $name"
    total=$((total + 1))
    [ "$verdict" = pass ] || failed=$((failed + 1))
done
echo "signoff: $failed of $total steps failed"
[ "$failed" -eq 0 ]
