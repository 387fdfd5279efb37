# Engine register clock-pin slew on the routed wires, at the typical corner
#
# Sign-off bounds the slew at every register clock pin at 60 ps at the typical corner. The tree
# stage sizes the clock drivers at the slow corner on estimated wires, and a routed net can
# come out longer: in the one-piece run at 0bab580 the router took the net of an ICGx2 that
# clocks four registers 31 um apart round a detour west of them, about 58 um of wire against
# some 40 um for the shortest tree, and its far register read 65.0 ps at the typical corner
# after detailed route and 61.6 ps after the ECO's reroute. This stage reads the routed
# database with its extracted wires at the typical corner, where sign-off measures, and lists
# each driver of a register clock pin over the stage's bound with the smallest larger size of
# its family that brings all its pins under it on the same wires. The ECO stage applies the list ahead of its
# repair and reroute, and runs whenever the list is not empty.
#
# The bound is 54 ps, 10 % under the limit: the ECO's reroute moved the worst pin by 3.4 ps in
# that run, and a resized driver's net is routed again there.

source flow/bfn_engine/engine.tcl
source flow/bfn_engine/clock_drivers.tcl

set bound 54.0
set input_db build/bfn_engine/11_route.odb
set input_spef build/bfn_engine/11_route.spef
set output build/bfn_engine/11_clock_drivers.tsv
set faster 0
set purpose "Clock drivers to resize in the ECO"

# Measure the final wires instead
# After the swap stage no reroute follows, so the bound is nearer the limit, and a driver that no
# larger size brings under it may take the same size at a faster threshold voltage, which keeps
# its outline and pins and so its wires.
if {[info exists ::env(CLOCK_SLEW_STAGE)] && $::env(CLOCK_SLEW_STAGE) eq "final"} {
    set bound 57.0
    set input_db build/bfn_engine/13_swap.odb
    set input_spef build/bfn_engine/12_eco.spef
    set output build/bfn_engine/13_clock_drivers.tsv
    set faster 1
    set purpose "Clock drivers to change in the fix stage"
}
foreach file [list $input_db $input_spef] {
    if {![file readable $file]} {
        error "clock_slew: no file $file"
    }
}

read_macro_liberty TT
set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
open_stage $input_db "" TT
read_spef $input_spef
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]

# The pins that one driver's output reaches, and their worst slew
proc driven_pins {cell} {
    set out [get_pins -of_objects $cell -filter "direction==output"]
    return [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"]
}
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Find the drivers of the register clock pins over the bound
set pins [all_registers -clock_pins]
if {![llength $pins]} {
    error "clock_slew: no register clock pins found"
}
set drivers {}
set worst_before 0.0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    set worst_before [expr {max($worst_before, $slew)}]
    if {$slew <= $bound} {
        continue
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $other]] 1
    }
}
puts [format "clock_slew: %d register clock pins, worst %.1f ps at the typical corner; %d drivers over %.0f ps" \
    [llength $pins] $worst_before [dict size $drivers] $bound]

# Size each up until its pins meet the bound
set rows {}
set left 0
foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set from [get_property $cell ref_name]
    set sinks [driven_pins $cell]
    set before [worst_slew $sinks]
    set to $from
    foreach master [larger_clock_drivers $from] {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set to $master
        if {[worst_slew $sinks] <= $bound} {
            break
        }
    }
    set after [worst_slew $sinks]
    if {$after > $bound && $faster && [regexp {^(.*_ASAP7_75t_)L$} $to -> stem]} {
        replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
        set to ${stem}SL
        set after [worst_slew $sinks]
    }
    if {$after > $bound} {
        incr left
        puts [format "clock_slew: %s (%s) left at %.1f ps: no larger size brings it under %.0f ps" \
            $name $to $after $bound]
    }
    if {$to ne $from} {
        lappend rows [list [[sta::sta_to_db_inst $cell] getName] $from $to \
            [format %.1f $before] [format %.1f $after]]
        puts [format "clock_slew: %s %s to %s, %.1f to %.1f ps on %d pins" \
            $name $from $to $before $after [llength $sinks]]
    }
}

# Write the list
set channel [open $output.tmp w]
puts $channel "# $purpose, written by flow/bfn_engine/clock_slew.tcl"
puts $channel "# instance\tcell\tnew cell\tworst pin slew at TT before (ps)\tafter, on the routed wires (ps)"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
file rename -force $output.tmp $output
puts [format "clock_slew: %d drivers to resize, %d left over the bound; wrote %s" [llength $rows] $left $output]
