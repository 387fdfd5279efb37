# Engine hand-off views

source flow/bfn_engine/engine.tcl
set corner $::env(ENGINE_VIEW_CORNER)
set views build/bfn_engine/views
file mkdir $views

# Copy the functional constraints without the driving cells
# write_timing_model counts a port's driving cell into every arc (about 25 ps here), which the
# chip would then count twice.
set channel [open constraints/bfn_engine.func.sdc r]
set lines [split [read $channel] \n]
close $channel
set model_sdc $views/bfn_engine.model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines {set_driving_cell*}] \n]
close $channel

# Read the final engine at this corner alone
# With two corners loaded, the fast view would take the slow clock to output and hide hold
# misses in the chip.
set ::clock_tree_built 1
read_macro_liberty $corner
set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
open_stage build/bfn_engine/final.odb "" $corner
read_spef build/bfn_engine/final.spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model
set library bfn_engine_[string tolower $corner]
write_timing_model -library_name $library -cell_name bfn_engine $views/$library.lib
puts "views: $views/$library.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/bfn_engine.lef
    puts "views: $views/bfn_engine.lef"
}
