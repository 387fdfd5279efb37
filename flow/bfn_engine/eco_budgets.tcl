# Port budgets at the base's clock arrival times, for the ECO's measure (eco_measure.tcl)
#
# The engine's SDC places each port budget at the clock arrival of the register nearest the mean
# (at_mean_arrival, -reference_pin). The chip's budgets do not move with the block's tree, so
# the ECO is timed against the times that the base's reference registers had, not against those
# registers' arrivals in the changed layout: on the sixth ECO run the reference register of
# core_clk arrived 0.056 ps earlier at SS than in the base (a clock net beside rerouted wires),
# and every feed-port slack moved by that much with no port path changed.
#
# The measure's copy of the SDC sources this file after the port-budget helper, with
# ::eco_budgets::references set to {clock {pin PIN min PS max PS}} from the base's table. Each
# delay that the SDC gives against a reference register is then given against the clock's edge,
# moved by the base's late arrival for a -max delay and by its early arrival for a -min delay, as
# OpenSTA moves it by the reference pin's late and early arrivals: an input's delay grows by the
# arrival, an output's shrinks by it. A delay against a reference register without -min or -max
# stops the measure.

namespace eval ::eco_budgets {
    variable used {}
    if {![info exists ::eco_budgets::references] || ![dict size $::eco_budgets::references]} {
        error "eco_budgets: no base reference arrivals"
    }
}

proc at_mean_arrival {clock} {
    if {![dict exists $::eco_budgets::references $clock]} {
        error "eco_budgets: no base reference for $clock"
    }
    set name [dict get $::eco_budgets::references $clock pin]
    set pin [get_pins $name]
    set ::clock_arrival::chosen($clock,$name) $pin
    return [list -clock $clock -eco_budget_of $clock]
}

proc ::eco_budgets::port_delay {command arguments} {
    set index [lsearch -exact $arguments -eco_budget_of]
    if {$index < 0} {
        return [$command {*}$arguments]
    }
    set clock [lindex $arguments $index+1]
    set arguments [lreplace $arguments $index $index+1]
    set sides {}
    foreach side {min max} {
        if {"-$side" in $arguments} {
            lappend sides $side
        }
    }
    if {[llength $sides] != 1} {
        error "eco_budgets: a port delay against $clock names not one of -min and -max: $arguments"
    }
    set side [lindex $sides 0]

    # The delay is the first word that is neither an option nor an option's value
    set position -1
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-clock -reference_pin}} {
            incr i
            continue
        }
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
            continue
        }
        set position $i
        break
    }
    if {$position < 0 || ![string is double -strict [lindex $arguments $position]]} {
        error "eco_budgets: no delay in $arguments"
    }
    # An input's data leaves at the budget's time plus its delay; an output's is required at the
    # budget's time less its delay, for setup (-max) and for hold (-min) alike.
    set time [dict get $::eco_budgets::references $clock $side]
    set sign [expr {[string match *set_output_delay $command] ? -1 : 1}]
    lset arguments $position [expr {[lindex $arguments $position] + $sign * $time}]
    dict set ::eco_budgets::used $clock/$side $time
    return [$command {*}$arguments]
}

foreach command {set_input_delay set_output_delay} {
    if {[info commands ::eco_budgets::sta_$command] eq ""} {
        rename ::$command ::eco_budgets::sta_$command
    }
    proc ::$command {args} "::eco_budgets::port_delay ::eco_budgets::sta_$command \$args"
}
