# Engine global route

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
engine_open_corners build/bfn_engine/9_cts.odb

# Route signals on M2 to M7
# M1 carries the rails and the cells' pins, and M8 and M9 the supply mesh alone. The clock
# stays on M4 to M7. The guides keep more of M2 and M3 free than above them: the first detailed
# route, on a flat 0.25, left most of its violations on M2 and M3 beside the cells' pins
# (end-of-line keep-out, spacing and shorts), where the router needs room for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2

# Route globally
global_route -congestion_report_file build/bfn_engine/reports/10_grt_congestion.rpt -verbose

# Judge timing on the routed wires before any repair
# The constraints are read once the wires are estimated, because the port budgets take the
# register nearest the mean clock arrival as it then stands.
estimate_parasitics -global_routing
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]
puts "grt: before repair [scene_slacks]"
release_scan_enable

# Repair what the routed wires cost
# Slew and capacitance keep a 10 % margin for detailed routing and the ECO's reroute.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $kit_repair_dont_use
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 10
set_dont_use $kit_dont_use

# Legalise and reroute the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/bfn_engine/reports/10_grt_congestion_repair.rpt
check_placement -verbose

# Check antennas
repair_antennas -iterations 5
check_antennas -report_file build/bfn_engine/reports/10_grt_antennas.rpt

# Report with the functional constraints as signed off
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_engine_clocks
report_scenes bfn_engine 10_grt build/bfn_engine/reports/10_grt_timing.rpt

close_stage build/bfn_engine/10_grt.odb
