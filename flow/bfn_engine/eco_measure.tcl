# Engine port-register arrivals, feed-port slack and clock-leaf slew at one corner
#
# The ECO is held to its base by these figures: scripts/eco_compare.py compares the tables
# that this writes for the base and for the ECO. Each run loads one corner alone, as sign-off
# does. At TT only the slew of the listed clock nets is written.

source flow/bfn_engine/layout.tcl

foreach name {MEASURE_DB MEASURE_SPEF MEASURE_CORNER MEASURE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_measure: $name is not set"
    }
}
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)
foreach file [list $::env(MEASURE_DB) $::env(MEASURE_SPEF)] {
    if {![file readable $file]} {
        error "eco_measure: no file $file"
    }
}

read_macro_liberty $corner
set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
open_stage $::env(MEASURE_DB) "" $corner
read_spef $::env(MEASURE_SPEF)
# The SDC places the port budgets at the mean clock arrival once the tree is built: at the
# register nearest the mean (at_mean_arrival). An ECO that adds registers moves the mean, and
# with it the reference register, with no data path changed: on the first repaired ECO of release
# 1.1 the reference at SS went from u_cdc_regbus.core_rdata_q[9] to a register 0.8 ps later at
# setup and 1.8 ps earlier at hold. The chip's budgets do not move with the block's tree, so the
# change is measured against the base's budgets: with MEASURE_REFERENCE, a base table, each
# budget is placed at the late or early clock arrival that the base's reference register of its
# clock had in the base (flow/bfn_engine/eco_budgets.tcl), not at that register's arrival in the
# changed layout. Sign-off times the change against its own budgets.
set ::clock_tree_built 1
set sdc constraints/bfn_engine.func.sdc
if {[info exists ::env(MEASURE_REFERENCE)] && $::env(MEASURE_REFERENCE) ne ""} {
    set references {}
    set channel [open $::env(MEASURE_REFERENCE) r]
    foreach line [split [read $channel] \n] {
        lassign [split $line \t] kind name value
        if {$kind eq "reference"} {
            dict set references $name pin $value
        } elseif {$kind eq "reference_arrival"} {
            lassign [split $name /] clock side
            dict set references $clock $side $value
        }
    }
    close $channel
    if {![dict size $references]} {
        error "eco_measure: $::env(MEASURE_REFERENCE) names no reference register"
    }
    dict for {clock fields} $references {
        foreach key {pin min max} {
            if {![dict exists $fields $key]} {
                error "eco_measure: $::env(MEASURE_REFERENCE) gives no reference $key for $clock"
            }
        }
    }
    namespace eval ::eco_budgets {}
    set ::eco_budgets::references $references
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set helper "source /opt/signoff/sdc.tcl\n"
    if {[string first $helper $text] < 0} {
        error "eco_measure: $sdc does not source the port-budget helper"
    }
    set sdc [file rootname $out].sdc
    set channel [open $sdc w]
    puts -nonewline $channel [string map [list $helper "${helper}source flow/bfn_engine/eco_budgets.tcl\n"] $text]
    close $channel
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source flow/common/report.tcl
set channel [open $out w]

# The reference register of each clock's port budgets
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    error "eco_measure: the SDC chose no reference register"
}
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $channel "reference\t$clock\t$pin"

    # The reference register's late and early clock arrival in this layout, and the times at
    # which the budgets were placed: the same in the base, the base's in the change
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    foreach side {max min} {
        set times [::clock_arrival::edges $vertex $edge $side]
        set key [lsearch -inline -glob [dict keys $times] [list $clock * $edge]]
        if {$key eq ""} {
            error "eco_measure: no $side arrival of $clock at $pin"
        }
        set arrival [format %.4f [sta::time_sta_ui [dict get $times $key]]]
        puts $channel "reference_arrival\t$clock/$side\t$arrival"
        if {[info exists ::eco_budgets::used]} {
            if {![dict exists $::eco_budgets::used $clock/$side]} {
                error "eco_measure: no port budget was placed at the base's $side arrival of $clock"
            }
            puts $channel "budget_time\t$clock/$side\t[dict get $::eco_budgets::used $clock/$side]"
        } else {
            puts $channel "budget_time\t$clock/$side\t$arrival"
        }
    }
}

# Slew at the clock pins of the listed nets
if {[info exists ::env(MEASURE_CLOCK_NETS)] && $::env(MEASURE_CLOCK_NETS) ne ""} {
    set list_channel [open $::env(MEASURE_CLOCK_NETS) r]
    set names [lsearch -all -inline -not [split [read $list_channel] \n] {}]
    close $list_channel
    if {![llength $names]} {
        error "eco_measure: $::env(MEASURE_CLOCK_NETS) lists no net"
    }
    foreach name $names {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            error "eco_measure: no clock net $name"
        }
        set worst 0.0
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        puts $channel "clock_slew\t$name\t[format %.2f $worst]"
    }
}

if {$corner ne "TT"} {
    # Clock arrival at each port register
    # Tiles and SRAMs on port paths have no register clock pin of that name, and are left out.
    foreach name [lsort [port_registers]] {
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set arrivals [clock_arrival_at $name/CLK]
        if {![llength $arrivals]} {
            continue
        }
        puts $channel "arrival\t$name\t[format %.2f [lindex [dict values $arrivals] 0]]"
    }

    # Worst setup and hold slack from and to the feeder-link ports
    set feed_inputs [get_ports [lsearch -all -inline [lmap port [all_inputs] {get_full_name $port}] feed_*]]
    set feed_outputs [get_ports [lsearch -all -inline [lmap port [all_outputs] {get_full_name $port}] feed_*]]
    foreach {kind delay} {setup max hold min} {
        foreach {direction option ports} [list from -from $feed_inputs to -to $feed_outputs] {
            set paths [find_timing_paths -path_delay $delay $option $ports -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $channel "feed_slack\t${kind}_$direction\t$slack"
        }
    }
    puts $channel "worst_slack\tsetup\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $channel "worst_slack\thold\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}
close $channel
puts "eco_measure: $corner figures of $::env(MEASURE_DB) written to $out"
