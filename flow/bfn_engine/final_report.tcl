# Engine timing on the final extraction

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
engine_open_corners build/bfn_engine/final.odb
read_spef -corner ss build/bfn_engine/final.spef
read_spef -corner ff build/bfn_engine/final.spef
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]

# Report the functional mode as signed off
report_engine_clocks
report_scenes bfn_engine final build/bfn_engine/reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "elapsed: [expr {[clock seconds] - $::kit_start}] s"
