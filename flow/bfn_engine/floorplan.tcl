# Engine floorplan

# Outline
# The tile's abstract is 81.216 x 54.54 um, read from its LEF below. Four tiles and three 12 um
# channels make a row of 4 x 81.216 + 3 x 12 = 360.864 um.
#
# The spine between the rows holds the twelve SRAMs in one row at mid-height. Facing pairs share
# a 20 um channel (10 um for each pin edge), and the output corner turn gives each macro 10 um:
#   input corner turn   2 x (33.25 + 20 + 33.25)         = 173.00 um
#   weight store        2 x (16.72 + 20 + 16.72)         = 106.88 um
#   output corner turn  4 x (16.72 + 10)                 = 106.88 um
#   4 gaps of 2.16 um between back edges                 =   8.64 um
#   SRAM row                                             = 395.40 um
# The SRAM row is 34.5 um longer than a tile row, so it sets the width: a 20.088 um west strip,
# the SRAM row, a 20 um east strip and 1.08 um margins give 437.648 um, rounded up to a
# multiple of 0.432 um (the common grid of the site and the M5 tracks): 438.048 um. The tile
# rows start at the west strip, and the spare length of the rows goes to the east strip, where
# the scaling units, the shift and peak tables and the feeder-link registers are placed.
#
# The spine is 100 um tall: the 84 um weight-store macros and an 8 um register strip above and
# below them. Over the shorter macros the strips widen to 26.6 um (input corner turn) and 29 um
# (output corner turn). The lower tiles sit on the first M4 track above the core edge (1.116 um
# for MX), the upper tiles on the M4 grid 100.008 um higher (155.664 um), and the core ends on
# the first row edge above them: 775 rows, a 209.25 um core and a 211.41 um die (92,608 um2),
# 2.07 : 1.
#
# Track budget of the spine
# East-west wires cross the spine on M4 in the strips beside the SRAMs and on M6 over its whole
# height (the SRAMs block M1 to M4, M5 and M7 run north-south, and M2 is left to the cells). M6
# gives 100.008 / 0.064 = 1562 tracks at every cut, 1453 once the supply straps take their 7 %;
# M4 gives the strip height over 0.048.
#   cut                          wires                                        M6     M4     use
#   input corner turn, at the    write 256, sample half 1 256, skew 384,     1453   1108   1252 of 2561 (49 %)
#   east end of column 0         weights 256, control 100
#   weight store, west end       skew 256, weights 256, control 100          1453    333    612 of 1786 (34 %)
#   output corner turn           skew 128, weights 256, write 64,            1453   1208    720 of 2661 (27 %)
#                                read 192, control 80
# The bus therefore fits at every cut with M4 and M6 alone. M5 and M7 carry the drops to the tile
# pins, about 390 wires in each 81 um column against 1692 M5 and 1269 M7 tracks.

source flow/bfn_engine/engine.tcl

# Read the netlist with the kit, SRAM and tile views
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $kit_dir/lef/$master.lef
}
read_lef $tile_views/bfn_tile.lef
source $kit_dir/liberty_suppressions.tcl
foreach lib [kit_liberty_files SS] {
    read_liberty $lib
}
read_macro_liberty SS
read_verilog build/bfn_engine/1_synth.v
link_design bfn_engine

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster bfn_tile]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]

# Snap a length up to a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# SRAM row, west to east
# Each entry is the instance pattern, its orientation and the space east of it. R0 puts the pins
# on the west edge with rd_out at the south end, MY on the east edge, MX and R180 turn rd_out to
# the north end.
# Input corner turn: each page pair of one half faces its shared channel, where the page mux and
#   the sample register sit between the two read ports.
# Weight store: each page pair of one row faces its shared channel for the page mux, and rd_out
#   points to the tiles of that row (north for row 0, south for row 1).
# Output corner turn: every macro faces east, towards the scaling units that write it and the
#   feeder-link registers that read it.
set pair_channel 20.0
set macro_channel 10.0
set back_gap 2.16
set sram_row [list \
    {u_corner_in.page_macros\[0\].half_macros\[0\].*} MY $pair_channel \
    {u_corner_in.page_macros\[1\].half_macros\[0\].*} R0 $back_gap \
    {u_corner_in.page_macros\[0\].half_macros\[1\].*} MY $pair_channel \
    {u_corner_in.page_macros\[1\].half_macros\[1\].*} R0 $back_gap \
    {u_weight_store.page_macros\[0\].row_macros\[0\].*} R180 $pair_channel \
    {u_weight_store.page_macros\[1\].row_macros\[0\].*} MX $back_gap \
    {u_weight_store.page_macros\[0\].row_macros\[1\].*} MY $pair_channel \
    {u_weight_store.page_macros\[1\].row_macros\[1\].*} R0 $back_gap \
    {u_corner_out.macro_slot\[0\].*} MY $macro_channel \
    {u_corner_out.macro_slot\[1\].*} MY $macro_channel \
    {u_corner_out.macro_slot\[2\].*} MY $macro_channel \
    {u_corner_out.macro_slot\[3\].*} MY $macro_channel]

# Find the SRAMs by query
# Every SRAM sits in a wrapper as u_macro, and each must match exactly one entry of the row. The
# netlist escapes the brackets of generate blocks, so names are compared without backslashes.
set srams {}
foreach inst [$block getInsts] {
    if {[string match *u_macro [$inst getName]] && [[$inst getMaster] getName] in $sram_masters} {
        lappend srams $inst
    }
}
set row_length 0.0
set placements {}
foreach {pattern orientation space} $sram_row {
    set found {}
    foreach inst $srams {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] SRAMs"
    }
    set inst [lindex $found 0]
    set width [expr {double([[$inst getMaster] getWidth]) / $units}]
    lappend placements $inst $orientation $row_length
    set row_length [expr {$row_length + $width + $space}]
}
if {[llength $placements] / 3 != [llength $srams]} {
    error "floorplan: [llength $srams] SRAMs in the netlist, [expr {[llength $placements] / 3}] in the row"
}

# Outline
set margin 1.08
set row_height 0.27
set west_strip 20.088
set east_strip 20.0
set channel 12.0
set spine 100.008
set tile_row_length [expr {4 * $tile_width + 3 * $channel}]
set die_width [snap_up [expr {2 * $margin + $west_strip + max($row_length, $tile_row_length) + $east_strip}] 0.432]
set lower_y [expr {[snap_up $margin 0.048] + 0.012}]
set upper_y [snap_up [expr {$lower_y + $tile_height + $spine - 0.004}] 0.048]
set core_top [expr {$margin + [snap_up [expr {$upper_y + $tile_height - $margin}] $row_height]}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# Tiles
# Row 0 lies along the north edge in R0 and row 1 along the south edge in MX, so the south
# edges of both rows, with the beam, weight, run and clock pins, face the spine. The partial sum
# crosses each channel straight from psum_out to psum_in at the same height.
set tile_pitch [expr {$tile_width + $channel}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$margin + $west_strip + $column * $tile_pitch}]
    place_macro -macro_name u_tile_r0_c$column -location [list $x $upper_y] -orientation R0
    place_macro -macro_name u_tile_r1_c$column -location [list $x $lower_y] -orientation MX
}

# SRAMs at mid-height of the spine
set spine_bottom [expr {$lower_y + $tile_height}]
set spine_middle [expr {($spine_bottom + $upper_y) / 2}]
set row_start [expr {$margin + $west_strip}]
foreach {inst orientation offset} $placements {
    set height [expr {double([[$inst getMaster] getHeight]) / $units}]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$row_start + $offset}] [expr {$spine_middle - $height / 2}]]
}

# Check that every macro lies in the core and overlaps no other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# Rows
# No row runs under a macro or within 1.08 um of one. Between SRAM back edges the 2.16 um gap
# then holds no row at all.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Report the outline
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, tile rows %.3f um, SRAM row %.3f um" \
    $die_width $die_height $tile_width $tile_height $tile_row_length $row_length]
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "floorplan: %-64s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

close_stage build/bfn_engine/2_floorplan.odb
