# Engine congestion map after global route

# The heat map is filled by the global router only when the GUI is loaded, so this runs with
# openroad -gui on an offscreen display.
source flow/bfn_engine/engine.tcl
engine_open_stage build/bfn_engine/10_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2

# Route again and write the map
global_route
gui::dump_heatmap Routing build/bfn_engine/reports/10_grt_congestion.csv
puts "congestion: wrote build/bfn_engine/reports/10_grt_congestion.csv"

# Write the macro outlines, which the picture greys out
# Their blockages count as full use in the map.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open build/bfn_engine/reports/10_grt_macros.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
}
close $channel
exit
