# Engine detailed route

source flow/bfn_engine/layout.tcl
engine_open_stage build/bfn_engine/10_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Route in detail on the global guides
detailed_route \
    -output_drc build/bfn_engine/reports/11_route_drc.rpt \
    -output_maze build/bfn_engine/reports/11_route_maze.log \
    -drc_report_iter_step 1 \
    -verbose 1
check_antennas -report_file build/bfn_engine/reports/11_route_antennas.rpt

# Count the router's markers
set channel [open build/bfn_engine/reports/11_route_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $markers router markers"

close_stage build/bfn_engine/11_route.odb
