# Proof of the ECO patch's candidate inputs
#
# Yosys, in Tcl mode: yosys -c flow/bfn_engine/eco_prove.tcl. eco_patch.py writes the cones of
# the candidate register inputs of both netlists as two combinational modules with the same
# ports, cut at the registers, macros and ports. equiv_make pairs their outputs, and each pair is
# proven on its own.

yosys -import
foreach name {PROVE_LIBERTY PROVE_BASE PROVE_CHANGED PROVE_STATUS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_prove: $name is not set"
    }
}

# Read the gates' functions
foreach lib $::env(PROVE_LIBERTY) {
    read_liberty -ignore_miss_func -ignore_miss_dir $lib
}

# Pair the two cones
read_verilog $::env(PROVE_BASE)
yosys rename cone gold
read_verilog $::env(PROVE_CHANGED)
yosys rename cone gate
flatten gold gate
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv

# Prove each output pair
equiv_simple

tee -o $::env(PROVE_STATUS) equiv_status
