# Matrix tile hand-off views

source flow/common/kit.tcl
set corner $::env(TILE_VIEW_CORNER)
set views build/bfn_tile/views
file mkdir $views

# Copy the functional constraints without the driving cells
# write_timing_model counts a port's driving cell into every arc (about 25 ps here), which the
# engine would then count twice.
set channel [open constraints/bfn_tile.func.sdc r]
set lines [split [read $channel] \n]
close $channel
set model_sdc $views/bfn_tile.model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines {set_driving_cell*}] \n]
close $channel

# Read the final tile at this corner alone
# With two corners loaded, the fast view would take the slow clock to output and hide hold
# misses at the engine.
set ::clock_tree_built 1
open_stage build/bfn_tile/final.odb $model_sdc $corner
set_propagated_clock [all_clocks]
read_spef build/bfn_tile/final.spef

# Write the timing model
# The engine reads this view once scripts/view_margin.py has written its input constraints and
# slew limits (Makefile, hand-off views).
set library bfn_tile_[string tolower $corner]
file mkdir $views/model
write_timing_model -library_name $library -cell_name bfn_tile $views/model/$library.lib
puts "views: $views/model/$library.lib"

# Write the abstract once, with the slow corner
# The pins stay where the pin stage put them, so the engine's floorplan holds for every view.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/bfn_tile.lef
    puts "views: $views/bfn_tile.lef"
}
