# Input timing of a hardened level, from its routed database or from its Liberty view
#
# write_timing_model leaves the SDC's on-chip variation out of the setup and hold constraints
# that it writes at a block's inputs, and writes each as one figure whatever the input's slew.
# This script times every constrained input of the block (bfn_tile or bfn_engine) in the same
# boundary conditions twice, once in the routed database with its parasitics (MARGIN_SESSION
# = design) and once as the Liberty view in a one-instance wrapper (MARGIN_SESSION = model),
# and writes each input's worst setup and hold slack at each of a set of input transitions.
# scripts/view_margin.py then writes each constraint as a table over the input's transition,
# moved by the difference at each.
#
# write_timing_model also gives the inputs no slew limit, so that the level above neither
# repairs nor checks the slew at the block's pins, while the cells behind them have the kit's
# limit of 320 ps. The design session therefore also writes each input's limit (limits.csv),
# the clocks included, by one of two rules (MARGIN_SLEW_RULE):
# - additive (the default): every input is driven with 320 ps and the limit is 320 ps less
#   what the wire inside the block adds at the worst cell on its net. This holds where the
#   ramp and the cells share their slew thresholds, as in the tile.
# - curve: at each transition of MARGIN_TRANSITIONS the worst slew at the cells on each
#   input's net is read (load_slews.csv), and the limit is the transition at which it reaches
#   320 ps, interpolated linearly between the two transitions either side.
#
# The ramp at a port is taken in the slew thresholds of the first library that the session
# reads, which are also the view's, and the slew at a cell in its own library's. The engine
# reads its SRAM views first (20% to 80%) while the kit's cells measure 10% to 90%, so at the
# engine a ramp arrives 4/3 as long before any wire, and the additive rule would count that
# third of the ramp as wire. The curve rule holds in either case, so the engine uses it.
#
# Boundary conditions of both sessions: the level's clocks ideal at their ports with the SDC's
# periods and no path between them, each constrained input with an input delay of 0 on the
# clock that its constraints in the view name, each transition of MARGIN_TRANSITIONS in turn
# (5 to 320 ps, the slew limit, unless set), the functional case (scan_en and test_mode low),
# the SDC's 5% early and late derates and propagated clocks (the view's clock tree path).
#
# Settings: MARGIN_LEVEL, MARGIN_SESSION, MARGIN_CORNER (SS, TT or FF), MARGIN_OUT (a folder),
# MARGIN_LIB (write_timing_model's view); for design, MARGIN_DB, MARGIN_SPEF and optionally
# MARGIN_SLEW_RULE; for model, MARGIN_WRAPPER (written by design).

proc say {message} {
    puts "view_margin: $message"
    flush stdout
}

proc fail {message} {
    say "FAIL $message"
    exit 1
}

foreach name {MARGIN_SESSION MARGIN_CORNER MARGIN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set session $::env(MARGIN_SESSION)
set corner $::env(MARGIN_CORNER)
set out $::env(MARGIN_OUT)
if {$session ni {design model}} {
    fail "MARGIN_SESSION must be design or model, not $session"
}
if {$corner ni {SS TT FF}} {
    fail "MARGIN_CORNER must be SS, TT or FF, not $corner"
}
set slew_limit 320
set slew_rule additive
if {[info exists ::env(MARGIN_SLEW_RULE)] && $::env(MARGIN_SLEW_RULE) ne ""} {
    set slew_rule $::env(MARGIN_SLEW_RULE)
}
if {$slew_rule ni {additive curve}} {
    fail "MARGIN_SLEW_RULE must be additive or curve, not $slew_rule"
}
file mkdir $out

# The level's clocks, with their periods, and the ports held by case analysis
if {![info exists ::env(MARGIN_LEVEL)] || $::env(MARGIN_LEVEL) ni {bfn_tile bfn_engine}} {
    fail "MARGIN_LEVEL must be bfn_tile or bfn_engine"
}
set level $::env(MARGIN_LEVEL)
if {$level eq "bfn_tile"} {
    set clocks {core_clk 1000}
    set held {scan_en}
} else {
    set clocks {core_clk 1000 fabric_clk 2000}
    set held {scan_en test_mode}
}
if {![info exists ::env(MARGIN_LIB)] || ![file isfile $::env(MARGIN_LIB)]} {
    fail "MARGIN_LIB is not set or not a file"
}

# The clock of each input's setup and hold constraints, from write_timing_model's view
# Both sessions take the input delay of each input from the clock that its constraints name.
proc view_input_clocks {lib} {
    set channel [open $lib r]
    set pin ""
    set related ""
    set map {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;} $line]} {
            if {$pin eq "" || $related eq ""} {
                fail "a constraint without its pin or clock in $lib"
            }
            if {![dict exists $map $pin] || $related ni [dict get $map $pin]} {
                dict lappend map $pin $related
            }
        }
    }
    close $channel
    if {![dict size $map]} {
        fail "no setup or hold constraint in $lib"
    }
    return $map
}
set input_clocks [view_input_clocks $::env(MARGIN_LIB)]

# The boundary conditions, the same in both sessions
proc boundary_constraints {} {
    foreach {clock period} $::clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    if {[llength $::clocks] > 2} {
        set names [dict keys $::clocks]
        foreach from $names {
            foreach to $names {
                if {$from ne $to} {
                    set_false_path -from [get_clocks $from] -to [get_clocks $to]
                }
            }
        }
    }
    foreach port $::held {
        set_case_analysis 0 [get_ports $port]
    }
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set inputs {}
    dict for {name names} $::input_clocks {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            fail "the view's input $name is not a port"
        }
        foreach clock $names {
            set_input_delay 0 -clock $clock -add_delay $port
        }
        lappend inputs $port
    }
    set_load 4 [all_outputs]
    set_propagated_clock [all_clocks]
    return $inputs
}

if {$session eq "design"} {
    foreach name {MARGIN_DB MARGIN_SPEF} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            fail "$name is not set or not a file"
        }
    }
    if {$level eq "bfn_tile"} {
        source flow/common/kit.tcl
    } else {
        source flow/bfn_engine/engine.tcl
        read_macro_liberty $corner
        set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
    }
    open_stage $::env(MARGIN_DB) "" $corner
    set_cmd_units -time ps -capacitance fF
    read_spef $::env(MARGIN_SPEF)
    set inputs [boundary_constraints]

    # Write the one-instance wrapper that the model session links
    # Ports are grouped into buses by their base name, as the view declares them.
    set block [ord::get_db_block]
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set wrapper $out/wrapper.v
    set channel [open $wrapper w]
    puts $channel "// Generated by scripts/view_margin.tcl: one $level in a wrapper of its own ports"
    puts $channel "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
    set connections {}
    foreach base [dict keys $buses] {
        set indices [dict get $buses $base]
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $channel "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    puts $channel "  $level u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    say "wrote $wrapper"
} else {
    foreach name {MARGIN_WRAPPER} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            fail "$name is not set or not a file"
        }
    }
    read_liberty $::env(MARGIN_LIB)
    set_cmd_units -time ps -capacitance fF
    read_verilog $::env(MARGIN_WRAPPER)
    if {![link_design ${level}_wrapper]} {
        fail "the wrapper does not link"
    }
    if {[[[get_cells u_block] liberty_cell] name] ne $level} {
        fail "u_block is not the view's $level"
    }
    set inputs [boundary_constraints]
}

# Worst slack of the paths from each input, or none where no path is timed
proc worst_slack {delay pin} {
    set paths [find_timing_paths -from $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set transitions {5 10 20 40 80 160 320}
if {[info exists ::env(MARGIN_TRANSITIONS)] && $::env(MARGIN_TRANSITIONS) ne ""} {
    set transitions $::env(MARGIN_TRANSITIONS)
}

# Worst slew at the cells on an input's net, or none where the design leaves it unread
proc worst_load_slew {port} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {![llength $loads]} {
        return none
    }
    set slew 0
    foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    return $slew
}

# Inputs that the timing loop leaves without a ramp, the clocks among them
set curve_rule [expr {$session eq "design" && $slew_rule eq "curve"}]
if {$curve_rule} {
    set constrained {}
    foreach input $inputs {
        dict set constrained [get_full_name $input] 1
    }
    set others {}
    foreach port [all_inputs] {
        if {![dict exists $constrained [get_full_name $port]]} {
            lappend others $port
        }
    }
    set load_slews {}
}

set table $out/$session.csv
set channel [open $table w]
puts $channel "pin,transition_ps,setup_slack_ps,hold_slack_ps"
foreach transition $transitions {
    set_input_transition $transition $inputs
    set timed 0
    foreach input $inputs {
        set name [get_full_name $input]
        set setup [worst_slack max $input]
        set hold [worst_slack min $input]
        if {$setup ne "none" || $hold ne "none"} {
            incr timed
        }
        puts $channel "$name,$transition,$setup,$hold"
    }
    if {$timed == 0} {
        fail "no input has a timed path at $transition ps"
    }
    say "$session $corner $transition ps: $timed of [llength $inputs] inputs timed"

    # Read every input's worst load slew at this ramp
    # The other inputs take the ramp for the reading alone and go back to an ideal edge, so
    # that the clocks stay ideal for the timing at the next transition.
    if {$curve_rule} {
        if {[llength $others]} {
            set_input_transition $transition $others
        }
        foreach port [all_inputs] {
            dict set load_slews [get_full_name $port] $transition [worst_load_slew $port]
        }
        if {[llength $others]} {
            set_input_transition 0 $others
        }
    }
}
close $channel
say "$session $corner: written to $table"

# Slew limit of each input: the kit's limit less what the block's own wire adds behind the pin
if {$session eq "design" && $slew_rule eq "additive"} {
    set all [all_inputs]
    set_input_transition $slew_limit $all
    set table $out/limits.csv
    set channel [open $table w]
    puts $channel "pin,load_slew_ps,max_transition_ps"
    set worst 0
    set unread 0
    foreach port $all {
        set name [get_full_name $port]
        set slew [worst_load_slew $port]
        if {$slew eq "none"} {
            # An input that the design leaves unread takes the kit's limit.
            puts $channel "$name,none,[format %.1f $slew_limit]"
            incr unread
            continue
        }
        if {$slew < $slew_limit} {
            set slew $slew_limit
        }
        set limit [expr {floor(10.0 * (2 * $slew_limit - $slew)) / 10.0}]
        set worst [expr {max($worst, $slew - $slew_limit)}]
        puts $channel "$name,[format %.2f $slew],[format %.1f $limit]"
    }
    close $channel
    set message "design $corner: slew limits of [llength $all] inputs, the wire inside adds up to [format %.1f $worst] ps"
    if {$unread} {
        append message ", $unread inputs unread"
    }
    say "$message, written to $table"
}

# Slew limit of each input: the ramp at which its worst load slew reaches the kit's limit
if {$curve_rule} {
    set order [lsort -real -unique $transitions]
    set smallest [lindex $order 0]
    set largest [lindex $order end]
    set rows {}
    set over {}
    set unbounded {}
    set unread 0
    set limits {}
    dict for {name curve} $load_slews {
        if {[dict get $curve $largest] eq "none"} {
            # An input that the design leaves unread takes the kit's limit.
            lappend rows "$name,none,[format %.1f $slew_limit]"
            incr unread
            continue
        }

        # Find the first transition whose load slew is over the limit
        set below ""
        set above ""
        foreach transition $order {
            if {[dict get $curve $transition] > $slew_limit} {
                set above $transition
                break
            }
            set below $transition
        }

        if {$above eq ""} {
            if {$largest < $slew_limit} {
                lappend unbounded $name
            }
            set limit $slew_limit
        } elseif {$below eq ""} {
            lappend over "$name ([format %.1f [dict get $curve $above]] ps)"
            continue
        } else {
            set low [dict get $curve $below]
            set high [dict get $curve $above]
            set limit [expr {$below + ($slew_limit - $low) * ($above - $below) / ($high - $low)}]
            set limit [expr {min(floor(10.0 * $limit) / 10.0, $slew_limit)}]
        }
        lappend rows "$name,[format %.2f [dict get $curve $largest]],[format %.1f $limit]"
        lappend limits $limit
    }
    if {[llength $over]} {
        fail "a $smallest ps ramp already gives more than $slew_limit ps at the loads of [llength $over] inputs: [join [lrange $over 0 4] {, }]"
    }
    if {![llength $limits]} {
        fail "no input is read by the design"
    }
    if {[llength $unbounded]} {
        fail "the transitions stop at $largest ps, below $slew_limit ps, with [llength $unbounded] inputs still within the limit, first [lindex $unbounded 0]"
    }

    # Write the curves and the limits
    set table $out/load_slews.csv
    set channel [open $table w]
    puts $channel "pin,transition_ps,load_slew_ps"
    dict for {name curve} $load_slews {
        foreach transition $order {
            set slew [dict get $curve $transition]
            if {$slew ne "none"} {
                set slew [format %.2f $slew]
            }
            puts $channel "$name,$transition,$slew"
        }
    }
    close $channel
    set table $out/limits.csv
    set channel [open $table w]
    puts $channel "pin,load_slew_ps,max_transition_ps"
    puts $channel [join $rows "\n"]
    close $channel
    set message "design $corner: slew limits of [dict size $load_slews] inputs from their load slew curves,\
        [format %.1f [tcl::mathfunc::min {*}$limits]] to [format %.1f [tcl::mathfunc::max {*}$limits]] ps"
    if {$unread} {
        append message ", $unread inputs unread"
    }
    say "$message, written to $table"
}
