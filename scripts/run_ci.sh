#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp

# Run one check in the background with its own log
declare -A pids
start() {
    local name=$1
    shift
    echo "ci: start $name"
    ( "$@" ) > "build/ci/$name.log" 2>&1 &
    pids[$name]=$!
}

# Function: lock, design and bench at both levels, coverage and mutants at the top
start engine-function signoff run signoff/bfn_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine_function
start tile-function signoff run signoff/bfn_tile.toml --only lock,design,bench --out build/signoff/ci_tile_function

# Unit tests: the reset synchronizer, the weight store under a split reset, and the bench at TILE_BEAMS 6
start unit make --no-print-directory unit-tests

# Layout: the tile through placement with its early sign-off, the top from its netlist
start layout make --no-print-directory -j 3 tile-place tile-early ci-check-floorplan engine-early-placed check-clocks-synth

# Wait for every check and count
passed=0
failed=0
for name in "${!pids[@]}"; do
    if wait "${pids[$name]}"; then
        echo "ci: pass $name"
        passed=$((passed + 1))
    else
        echo "ci: FAIL $name (last lines of build/ci/$name.log follow)"
        tail -n 60 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
