# Tile power by group and pin toggle rates

# Report a failure and stop
proc fail {message} {
    puts "tile_power: FAIL $message"
    exit 1
}

# Open a file of the sign-off run
proc open_input {path} {
    if {![file isfile $path]} {
        fail "$path is missing (run signoff run signoff/bfn_tile.toml --only power --out DIR first)"
    }
    return [open $path r]
}

if {[llength $argv] != 1} {
    fail "usage: tclsh scripts/tile_power.tcl DIR, where DIR is the --out folder of a sign-off run with power"
}
set run_dir [lindex $argv 0]
puts "tile_power: $run_dir"

# Read the activity that the power check annotated
# The file ends by setting the activity in the timer, which tclsh lacks, so the
# object queries are stubbed to find nothing.
namespace eval ::so {}
proc get_pins {args} { return {} }
proc get_ports {args} { return {} }
set activity_file [file join $run_dir activity activity.tcl]
close [open_input $activity_file]
if {[catch {source $activity_file} message]} {
    fail "$activity_file: $message"
}
if {![info exists ::so::activity(core_clk)]} {
    fail "$activity_file has no activity for core_clk"
}

# Convert transitions per second to toggles per bit per cycle
# The clock makes two transitions a cycle.
set cycles_per_second [expr {[lindex $::so::activity(core_clk) 0] / 2.0}]
if {$cycles_per_second <= 0} {
    fail "core_clk does not toggle in $activity_file"
}
puts [format "core_clk %.3f GHz" [expr {$cycles_per_second / 1e9}]]
puts [format "%-12s %5s %8s %8s %8s %7s" pin bits mean min max high]
foreach group {beam_in weight_in weight_load run_enable psum_in psum_out} {
    set bits 0
    set total 0.0
    set high 0.0
    set lowest Inf
    set highest 0.0
    foreach pin [array names ::so::activity -regexp "^${group}(\\\[\[0-9\]+\\\])?\$"] {
        set rate [expr {[lindex $::so::activity($pin) 0] / $cycles_per_second}]
        incr bits
        set total [expr {$total + $rate}]
        set high [expr {$high + [lindex $::so::activity($pin) 1]}]
        set lowest [expr {min($lowest, $rate)}]
        set highest [expr {max($highest, $rate)}]
    }
    if {$bits == 0} {
        fail "no pin of $group in $activity_file"
    }
    puts [format "%-12s %5d %8.4f %8.4f %8.4f %7.3f" $group $bits [expr {$total / $bits}] $lowest $highest [expr {$high / $bits}]]
}

# Read the groups that the power check formed
# An instance that drives a clock is in the clock network, even a clock gate.
set channel [open_input [file join $run_dir power clocks.log]]
set group_lines 0
while {[gets $channel line] >= 0} {
    if {[regexp {^GROUP (clock|sequential) (\S+)$} $line -> group instance]} {
        if {![info exists group_of($instance)] || $group eq "clock"} {
            set group_of($instance) $group
        }
        incr group_lines
    }
}
close $channel
if {$group_lines == 0} {
    fail "[file join $run_dir power clocks.log] lists no GROUP line"
}

# Add up each instance's power by group
set channel [open_input [file join $run_dir power instances.tsv]]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "[file join $run_dir power instances.tsv] has an unknown header"
}
foreach group {clock sequential combinational all} {
    foreach part {internal switching leakage total} { set power($group,$part) 0.0 }
    set count($group) 0
}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage total
    set group combinational
    if {[info exists group_of($instance)]} { set group $group_of($instance) }
    foreach target [list $group all] {
        incr count($target)
        foreach part {internal switching leakage total} {
            set power($target,$part) [expr {$power($target,$part) + [set $part]}]
        }
    }
}
close $channel
if {$count(all) == 0} {
    fail "[file join $run_dir power instances.tsv] lists no instance"
}

# Print the table in microwatts
puts [format "%-14s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
foreach group {clock sequential combinational all} {
    set row [format "%-14s %7d" $group $count($group)]
    foreach part {internal switching leakage total} {
        append row [format " %9.1f" [expr {$power($group,$part) * 1e6}]]
    }
    puts $row
}
puts "tile_power: done (uW)"
