# Engine final database, DEF and netlist

source flow/bfn_engine/engine.tcl
engine_open_stage build/bfn_engine/14_fix.odb

# Write the final views of the layout
write_db build/bfn_engine/final.odb
write_def build/bfn_engine/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} build/bfn_engine/final.v
puts "final: wrote build/bfn_engine/final.odb, final.def and final.v"
