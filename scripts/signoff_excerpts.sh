#!/usr/bin/env bash
# Short excerpts of the last make signoff for runs/excerpts/
# Generator of runs/excerpts/own_checks.txt, flat_timing.txt, bfn_tile_signoff.txt and
# bfn_engine_signoff.txt: each names this script in its first line. Run after make signoff; a
# missing log fails.
set -euo pipefail
cd "$(dirname "$0")/.."
run=build/signoff_run
out=${EXCERPTS_OUT:-runs/excerpts}
commit=$(git rev-parse --short HEAD)
for log in tile-checks engine-checks clock-check scan-shift four-state flat-timing tile-signoff engine-signoff; do
    [ -s "$run/$log.log" ] || { echo "signoff_excerpts: no $run/$log.log" >&2; exit 1; }
done
[ -s build/checks/flat/summary.txt ] || { echo "signoff_excerpts: no flat timing summary" >&2; exit 1; }
# The first step builds the tile (release 1.0.1's flow) or the base (release 1.1's): the one with
# a verdict, since each run removes the verdicts of the last but not its logs
first=tile-build
[ -e "$run/$first.verdict" ] || first=base-build
[ -e "$run/$first.verdict" ] && [ -s "$run/$first.log" ] || \
    { echo "signoff_excerpts: no verdict and log of tile-build or base-build in $run" >&2; exit 1; }
tile_built=$(date -u -r "$run/$first.log" +%H:%M)
ended=$(date -u -r "$run/engine-signoff.log" +%H:%M)

{
    echo "make signoff at commit $commit (tile built at $tile_built, engine sign-off ended at $ended UTC): the project's own checks, each with its case that must fail (made by scripts/signoff_excerpts.sh)"
    echo
    echo "step verdicts"
    for name in $first tile-signoff engine-build engine-signoff eco-checks tile-checks engine-checks clock-check scan-shift flat-timing four-state; do
        [ "$name" = eco-checks ] && [ ! -e "$run/$name.verdict" ] && continue
        [ "$name" = clock-check ] && [ ! -e "$run/$name.verdict" ] && continue
        echo "  $name: $(cat "$run/$name.verdict" 2>/dev/null || echo none)"
    done
    # The ECO's checks against its base: a step of their own, or within the engine's build
    if [ -s "$run/eco-checks.log" ] || grep -q '^eco_compare:' "$run/engine-build.log"; then
        echo
        echo "== eco-checks"
        grep -h '^eco_compare:\|^eco_wires:\|^eco_lef:\|PASS: \|FAIL: \|must fail' \
            $( [ -s "$run/eco-checks.log" ] && echo "$run/eco-checks.log" || echo "$run/engine-build.log") | grep -v '^make'
    fi
    for name in tile-checks engine-checks scan-shift four-state; do
        echo
        echo "== $name"
        grep -h 'PASS\|FAIL\|must fail' "$run/$name.log" | grep -v '^make'
    done
    echo
    echo "== clock-check"
    grep -h 'clock pins checked\|PASS\|FAIL\|must' "$run/clock-check.log" | grep -v '^make'

} > "$out/own_checks.txt"

{
    echo "Flat timing of the engine with its eight tiles, from each level's final netlist and extraction (make flat-timing within make signoff at commit $commit; made by scripts/signoff_excerpts.sh)"
    echo "Worst slack in ps by mode, corner, check and group of paths; a negative slack is a miss."
    echo
    cat build/checks/flat/summary.txt
    echo
    grep -h '^flat_timing:\|^PASS:' "$run/flat-timing.log"
} > "$out/flat_timing.txt"

{
    echo "bfn_tile whole sign-off run within make signoff at commit $commit: signoff run signoff/bfn_tile.toml -j 4 --record (made by scripts/signoff_excerpts.sh)"
    echo
    grep -v '^ *note: paths that touch\|^signoff: ' "$run/tile-signoff.log" | cut -c1-400
} > "$out/bfn_tile_signoff.txt"

{
    echo "bfn_engine whole sign-off run within make signoff at commit $commit: signoff run signoff/bfn_engine.toml -j 8 --record (made by scripts/signoff_excerpts.sh)"
    echo
    grep -v '^ *note: paths that touch\|^signoff: ' "$run/engine-signoff.log" | cut -c1-400
} > "$out/bfn_engine_signoff.txt"
echo "signoff_excerpts: wrote $out/own_checks.txt, flat_timing.txt, bfn_tile_signoff.txt and bfn_engine_signoff.txt"
