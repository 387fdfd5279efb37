# Matrix tile hand-off constraints

source flow/common/kit.tcl
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)

# Read the final tile at both corners, with its extraction
# The project's SDC places its port delays at the register nearest the mean clock arrival,
# which it measures once clock_tree_built is set. With both corners loaded, it picks the
# register that is nearest at both.
set ::clock_tree_built 1
open_stage build/bfn_tile/final.odb "" {SS FF}
foreach scene {ss ff} {
    read_spef -corner $scene build/bfn_tile/final.spef
}
read_sdc constraints/bfn_tile.$mode.sdc

# Write the constraints as the session holds them
# write_sdc gives every delay with its reference pin and no path of this machine. The units
# line lets a reader in ns refuse the file instead of misreading it.
write_sdc -no_timestamp $sdc_file.body
set channel [open $sdc_file.body r]
set body [read $channel]
close $channel
file delete $sdc_file.body
set channel [open $sdc_file w]
puts $channel "# bfn_tile hand-off constraints, $mode mode"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $body
close $channel
puts "handoff: $sdc_file"

# Write the clock latency at both corners
# Each register counts the middle of its early and late arrival, as the port budgets do.
if {[info exists ::env(HANDOFF_LATENCY)]} {
    set channel [open $::env(HANDOFF_LATENCY) w]
    lassign [::clock_arrival::measure core_clk] name pins means
    set reference [lindex [split [lindex [array names ::clock_arrival::chosen core_clk,*] 0] ,] 1]
    if {$reference eq "" || ![dict exists $means ss] || ![dict exists $means ff]} {
        error "handoff: core_clk has no mean arrival at both corners"
    }
    foreach scene {ss ff} {
        set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $scene]}]
        set row [format "bfn_tile,core_clk,%s,%d registers,%.1f,%.1f,%.1f,``%s``" [string toupper $scene] [llength $times] \
            [tcl::mathfunc::min {*}$times] [sta::time_sta_ui [dict get $means $scene]] [tcl::mathfunc::max {*}$times] $reference]
        puts $channel $row
        puts "handoff: latency $row"
    }
    close $channel
}
