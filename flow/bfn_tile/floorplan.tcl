# Matrix tile floorplan

source flow/common/kit.tcl
open_stage build/bfn_tile/1_synth.odb

# Size the outline
# The outline is derived from the area that the tile measured after global routing on its
# first outline, with the minimum input delays of the functional constraints: 2,395 um2 of cells
# in 20,149 cells (838 hold buffers), which with the 21 um2 of taps and end caps and the few
# um2 that routing removes is about 2,410 um2 routed. At 58 % the core must hold 4,155 um2. A
# core of 79.056 x 52.38 um (4,141 um2, 58.2 %) with a 1.08 um margin gives an 81.216 x 54.54 um
# die (4,430 um2), 1.49 : 1. The die width is a multiple of 0.432 um, the common grid of the
# site and the M5 tracks, and the core is 194 rows, an even number, so the mirrored copies of
# the lower row see the same rails at both edges.
set die_width 81.216
set die_height 54.54
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Make the routing tracks
source $kit_dir/openRoad/make_tracks.tcl

# Report the outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts [format "floorplan: core %.1f um2, %d rows, synthesised cells %.1f um2 (%.1f %%)" \
    $core_area [llength [$block getRows]] $cell_area [expr {100.0 * $cell_area / $core_area}]]

close_stage build/bfn_tile/2_floorplan.odb
