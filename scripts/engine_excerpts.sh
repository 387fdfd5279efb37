#!/usr/bin/env bash
# Short excerpts of the engine's stage logs for runs/excerpts/
# Generator of runs/excerpts/bfn_engine_{9_cts,10_grt,11_route,12_eco,final}.txt: each excerpt
# names this script in its first line. Run after make engine-final; a missing log fails.
set -euo pipefail
cd "$(dirname "$0")/.."
logs=build/bfn_engine/logs
out=${EXCERPTS_OUT:-runs/excerpts}
commit=$(git rev-parse --short HEAD)
for log in 9_cts 10_grt 11_route 11_clock_slew 12_eco 13_swap 14_fix final_report; do
    [ -s "$logs/$log.log" ] || { echo "engine_excerpts: no $logs/$log.log" >&2; exit 1; }
done

{
    echo "bfn_engine 9_cts: clock tree, driver sizing, port and SRAM clock joins, repair at SS and FF (make engine-cts at $commit; made by scripts/engine_excerpts.sh)"
    echo
    grep '^clocks:' "$logs/9_cts.log" | grep -v 'port register u_\|takes .* stages of\|joined at'
    echo
    grep '^clocks ss: top\|^clocks ss: beam\|^clocks ff: top\|^clocks ff: beam' "$logs/9_cts.log"
    echo
    grep '^ *final |\|RSZ-0062\|RSZ-0064\|^repair:' "$logs/9_cts.log"
    echo
    sed -n '/^scenes bfn_engine 9_cts/,$p' "$logs/9_cts.log"
} > "$out/bfn_engine_9_cts.txt"

{
    echo "bfn_engine 10_grt: global route M2 to M7, repair on its wires, antennas (make engine-grt at $commit; made by scripts/engine_excerpts.sh)"
    echo
    grep -A 11 'GRT-0096' "$logs/10_grt.log" | head -n 12
    echo
    grep '^grt:\|^ *final |\|ANT-000' "$logs/10_grt.log"
    echo
    sed -n '/^scenes bfn_engine 10_grt/,$p' "$logs/10_grt.log"
} > "$out/bfn_engine_10_grt.txt"

{
    echo "bfn_engine 11_route: detailed route, twelve threads (make engine-route at $commit; made by scripts/engine_excerpts.sh)"
    echo
    grep 'ORD-0030\|DRT-0195\|DRT-0199' "$logs/11_route.log"
    grep 'DRT-0267' "$logs/11_route.log" | tail -n 1
    grep 'Total wire length =\|Total number of vias' "$logs/11_route.log" | tail -n 2
    grep 'ANT-000\|^route:\|^elapsed' "$logs/11_route.log"
} > "$out/bfn_engine_11_route.txt"

{
    echo "bfn_engine 12_eco: register clock-pin slew at TT on the routed wires, then the ECO on the routed, extracted database, whole reroute on its guides (make engine-eco at $commit; made by scripts/engine_excerpts.sh)"
    echo
    grep '^clock_slew:' "$logs/11_clock_slew.log"
    echo
    grep '^eco:\|RSZ-0094\|RSZ-0046\|RSZ-0062\|RSZ-0064\|^ *final |\|DRT-0199\|^elapsed' "$logs/12_eco.log"
} > "$out/bfn_engine_12_eco.txt"

{
    echo "bfn_engine final: threshold-voltage swaps, the last misses mended, and timing on the final extraction (make engine-final at $commit; made by scripts/engine_excerpts.sh)"
    echo
    grep '^vt_swap:' "$logs/13_swap.log"
    echo
    grep '^fix:\|DRT-0199' "$logs/14_fix.log" | cut -c1-300
    echo
    sed -n '/^summary bfn_engine final/,$p' "$logs/final_report.log"
} > "$out/bfn_engine_final.txt"
echo "engine_excerpts: wrote $out/bfn_engine_{9_cts,10_grt,11_route,12_eco,final}.txt"
