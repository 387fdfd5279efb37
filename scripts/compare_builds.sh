#!/usr/bin/env bash
# Byte comparison of two build folders
#
# usage: scripts/compare_builds.sh BUILD_A BUILD_B
# Prints the SHA-256 of each stage's output at both levels in both builds, and fails when a file
# is missing from either build or any pair differs.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 BUILD_A BUILD_B" >&2
    exit 2
fi
first=$1
second=$2

# Stage outputs of each level, in build order
tile_files="1_synth.v 1_synth.odb 2_floorplan.odb 3_pins.odb 4_pdn.odb 5_scan.odb 6_gpl.odb 7_slices.odb
    8_dpl.odb 9_cts.odb 10_grt.odb 11_route.odb 11_route.spef 12_eco.odb final.odb final.def final.v
    final.spef final.gds views/bfn_tile.lef views/bfn_tile_ss.lib views/bfn_tile_ff.lib views/bfn_tile_tt.lib"
engine_files="1_synth.v 2_floorplan.odb 3_pins.odb 4_pdn.odb 5_scan.odb 6_gpl.odb 7_dpl.odb 8_chains.odb
    9_cts.odb 10_grt.odb 11_route.odb 11_route.spef 11_clock_drivers.tsv 12_eco.odb 12_eco.spef
    13_swap.odb 14_fix.odb final.odb final.def final.v final.spef final.gds scan_chains.tsv"

differ=0
missing=0
compared=0
echo "SHA-256 (first 16 digits) of each stage's output in $first and $second (made by scripts/compare_builds.sh)"
printf "%-10s %-26s %-16s %-16s %s\n" level file first second result
for level in bfn_tile bfn_engine; do
    if [ "$level" = bfn_tile ]; then files=$tile_files; else files=$engine_files; fi
    for file in $files; do
        a="$first/$level/$file"
        b="$second/$level/$file"
        if [ ! -f "$a" ] || [ ! -f "$b" ]; then
            printf "%-10s %-26s %-16s %-16s %s\n" "$level" "$file" "$([ -f "$a" ] && echo present || echo missing)" \
                "$([ -f "$b" ] && echo present || echo missing)" MISSING
            missing=$((missing + 1))
            continue
        fi
        sum_a=$(sha256sum "$a" | cut -c1-16)
        sum_b=$(sha256sum "$b" | cut -c1-16)
        if [ "$sum_a" = "$sum_b" ]; then result=same; else result=DIFFERS; differ=$((differ + 1)); fi
        compared=$((compared + 1))
        printf "%-10s %-26s %-16s %-16s %s\n" "$level" "$file" "$sum_a" "$sum_b" "$result"
    done
done

echo "compare_builds: $compared files compared, $differ differ, $missing missing"
if [ "$differ" -ne 0 ] || [ "$missing" -ne 0 ] || [ "$compared" -eq 0 ]; then
    echo "compare_builds: FAIL"
    exit 1
fi
echo "compare_builds: PASS"
