#!/usr/bin/env bash
# Short excerpts of the release 1.1 ECO for runs/excerpts/
# Generator of runs/excerpts/bfn_engine_eco.txt and bfn_engine_eco_cells.tsv: each names this
# script in its first line. Run after the ECO's checks (make eco-check); a missing log or table
# fails.
set -euo pipefail
cd "$(dirname "$0")/.."
eco=build/bfn_engine/eco
logs=build/bfn_engine/logs
out=${EXCERPTS_OUT:-runs/excerpts}
# The commit whose scripts made the build: the first argument, or the checked-out one
commit=${1:-$(git rev-parse --short HEAD)}
for file in "$logs/eco_patch_proven.log" "$logs/eco_change.log" "$logs/eco_route_1.log" "$logs/eco_repair.log" \
        "$logs/eco_repair_route_1.log" "$logs/eco_swap.log" "$eco/eco_added.tsv" "$eco/eco_removed.tsv" \
        "$eco/eco_repair_added.tsv" "$eco/eco_repair_resized.tsv" "$eco/eco_rerouted.txt" "$eco/eco_touched.txt" \
        "$eco/eco_repair_touched.txt"; do
    [ -s "$file" ] || { echo "eco_excerpts: no $file" >&2; exit 1; }
done

{
    echo "Release 1.1 ECO at commit $commit on the base under build/base (made by scripts/eco_excerpts.sh)"
    echo
    echo "== patch"
    grep -h '^eco_patch:' "$logs/eco_patch_proven.log"
    echo
    echo "== change"
    grep -h '^eco_change: \(base\|patch\|new cells\|pin access\|.* nets with changed pins\|.* wires kept\|.* stitched\|.* clocked from\|.* nets to route\|.* cells added\|.* now from\|output\)' \
        "$logs/eco_change.log"
    for log in "$logs"/eco_route_[123].log; do
        echo
        echo "== $(basename "$log" .log)"
        grep -h '^eco_route:' "$log"
    done
    echo
    echo "== repair"
    grep -h '^eco_repair:' "$logs/eco_repair.log"
    for log in "$logs"/eco_repair_route_[123].log; do
        echo
        echo "== $(basename "$log" .log)"
        grep -h '^eco_route:' "$log"
    done
    echo
    echo "== swap"
    grep -h '^vt_swap: \(before\|round\|after\|left\|[0-9]* swaps\)' "$logs/eco_swap.log"
    echo
    echo "== checks against the base"
    # A check that failed leaves its output as .new, or none: say which.
    for check in compare wires lef; do
        if [ -s "$eco/$check.txt" ]; then cat "$eco/$check.txt"
        elif [ -s "$eco/$check.txt.new" ]; then echo "($check: failed)"; cat "$eco/$check.txt.new"
        else echo "($check: failed or not run, no output)"; fi
    done
    echo
    echo "== nets routed: $(wc -l < "$eco/eco_rerouted.txt") in all; $(wc -l < "$eco/eco_touched.txt") with changed pins in the change, $(wc -l < "$eco/eco_repair_touched.txt") in its repair"
    echo "== cells: $(( $(wc -l < "$eco/eco_added.tsv") - 1 )) added by the change and $(( $(wc -l < "$eco/eco_repair_added.tsv") - 1 )) by its repair, $(( $(wc -l < "$eco/eco_removed.tsv") - 1 )) removed, $(( $(wc -l < "$eco/eco_repair_resized.tsv") - 1 )) resized by repair (runs/excerpts/bfn_engine_eco_cells.tsv)"
} > "$out/bfn_engine_eco.txt"

{
    echo "# Release 1.1 ECO at commit $commit: cells added and removed (made by scripts/eco_excerpts.sh)"
    echo -e "change\tinstance\tcell\tx_um\ty_um"
    tail -n +2 "$eco/eco_added.tsv" | sed 's/^/added\t/'
    tail -n +2 "$eco/eco_repair_added.tsv" | sed 's/^/added by repair\t/'
    tail -n +2 "$eco/eco_removed.tsv" | awk -F'\t' 'BEGIN{OFS="\t"} {print "removed", $1, $2, "", ""}'
    tail -n +2 "$eco/eco_repair_resized.tsv" | awk -F'\t' 'BEGIN{OFS="\t"} {print "resized by repair", $1, $2 " to " $3, "", ""}'
} > "$out/bfn_engine_eco_cells.tsv"
echo "eco_excerpts: wrote $out/bfn_engine_eco.txt and $out/bfn_engine_eco_cells.tsv"
