# Engine hand-off constraints

source flow/bfn_engine/layout.tcl
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)

# Read the final engine at both corners, with its extraction
# The project's SDC places its port delays at the register nearest the mean clock arrival,
# which it measures once clock_tree_built is set. With both corners loaded, it picks the
# register that is nearest at both. The tiles and SRAMs are no sinks of that mean.
set ::clock_tree_built 1
engine_open_corners build/bfn_engine/final.odb
foreach scene {ss ff} {
    read_spef -corner $scene build/bfn_engine/final.spef
}
read_sdc constraints/bfn_engine.$mode.sdc

# Write the constraints as the session holds them
# write_sdc gives every delay with its reference pin and no path of this machine. The units
# line lets a reader in ns refuse the file instead of misreading it.
write_sdc -no_timestamp $sdc_file.body
set channel [open $sdc_file.body r]
set body [read $channel]
close $channel
file delete $sdc_file.body
set channel [open $sdc_file w]
puts $channel "# bfn_engine hand-off constraints, $mode mode"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel
puts "handoff: $sdc_file"

# Write the clock latency at both corners
# Each register counts the middle of its early and late arrival, as the port budgets do. A
# tile's registers take the clock one insertion delay from its view after the tile's pin.
if {[info exists ::env(HANDOFF_LATENCY)]} {
    set channel [open $::env(HANDOFF_LATENCY) w]
    set tiles [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq "bfn_tile" ? [$inst getName] : [continue]}}]]
    set rows {}
    foreach clock {core_clk fabric_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set reference [lindex [split [lindex [array names ::clock_arrival::chosen $clock,*] 0] ,] 1]
        if {$reference eq "" || ![dict exists $means ss] || ![dict exists $means ff]} {
            error "handoff: $clock has no mean arrival at both corners"
        }
        foreach scene {ss ff} {
            set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $scene]}]
            lappend rows [format "bfn_engine,%s,%s,%d top registers,%.1f,%.1f,%.1f,``%s``" $clock [string toupper $scene] \
                [llength $times] [tcl::mathfunc::min {*}$times] [sta::time_sta_ui [dict get $means $scene]] \
                [tcl::mathfunc::max {*}$times] $reference]
        }
        if {$clock eq "core_clk"} {
            foreach scene {ss ff} {
                set insertion [tile_insertion_delay $scene]
                set times [lmap tile $tiles {expr {[dict get [clock_arrival_at $tile/core_clk] $scene] + $insertion}}]
                lappend rows [format "bfn_engine,core_clk,%s,registers of %d tiles,%.1f,%.1f,%.1f," [string toupper $scene] \
                    [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
            }
        }
    }
    foreach row $rows {
        puts $channel $row
        puts "handoff: latency $row"
    }
    close $channel
}
