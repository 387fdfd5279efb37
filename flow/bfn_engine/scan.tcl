# Engine scan flops

source flow/bfn_engine/engine.tcl
source flow/common/scan.tcl
engine_open_stage build/bfn_engine/4_pdn.odb
set block [ord::get_db_block]

# Swap the flops for scan flops
set swapped [scan_swap_flops scan_en]
global_connect
puts "scan: $swapped flops swapped for SDFH"

close_stage build/bfn_engine/5_scan.odb
