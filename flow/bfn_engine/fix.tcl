# Engine last misses on the routed database
#
# The ECO's whole reroute moves short paths by some picoseconds after its hold repair, and the
# swap stage can only change a cell's threshold voltage. Its misses are mended here with the
# fewest wires changed: the driver of a pin over its slew limit takes a faster cell of the same
# size, and an endpoint still short of hold takes a delay cell in front of it. Only the nets
# whose pins changed are routed again; every other wire stays.

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
engine_open_corners build/bfn_engine/13_swap.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Read the ECO's extracted wires at both corners, then the constraints
# The swap stage changed no wire, so its parasitics are the ECO's.
read_spef -corner ss build/bfn_engine/12_eco.spef
read_spef -corner ff build/bfn_engine/12_eco.spef
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]
release_scan_enable
puts "fix: before [scene_slacks]"

# Change the listed clock drivers
# The clock slew stage lists them from these wires at the typical corner, where sign-off bounds
# register clock-pin slew. A driver whose outline changes has its nets routed again below.
set touched {}
set resized_drivers {}
set channel [open build/bfn_engine/13_clock_drivers.tsv r]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "fix: clock driver $name of $from not found in the database"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        error "fix: no cell $to for clock driver $name"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
        lappend resized_drivers $inst
    }
    $inst swapMaster $master
    puts "fix: clock driver $name $from made $to"
}
close $channel

# Margins, in ps
# A new delay cell's wires are not extracted here, and their delay only adds to the hold path.
set hold_margin 2.0
set setup_guard 100.0

# Worst slack of the paths through a pin, 1e9 where none
proc slack_through_pin {pin delay} {
    set worst 1e9
    foreach scene {ss ff} {
        set paths [find_timing_paths -through $pin -path_delay $delay -corner $scene -group_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

proc slack_to_pin {pin delay scene} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# The cell of the same function and size at the next faster threshold voltage, or ""
proc faster_variant {master} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch $order $vt] + 1}]
    if {$index >= [llength $order]} {
        return ""
    }
    set other [[ord::get_db] findMaster $stem[lindex $order $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

# List the pins over their slew limit
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {set pin}]
}

# Swap the driver of each slew violator to a faster cell of the same size
# The slew at an input is the driver's and its wire's, so the driver is swapped, a register
# too, since a faster register keeps its outline, pins and clock load. The swap stays only if
# hold through the driver stays at or above the margin, or its value before where it was lower.
set drivers_swapped 0
foreach name [slew_violators] {
    set pin [get_pins $name]
    set driver_pin ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            set driver_pin $other
        }
    }
    if {$driver_pin eq ""} {
        puts "fix: slew at $name, no driver found"
        continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if {$driver eq "NULL"} {
        error "fix: no instance [get_full_name [get_cells -of_objects $driver_pin]] in the database"
    }
    set master [$driver getMaster]
    set variant [faster_variant $master]
    if {$variant eq ""} {
        puts "fix: slew at $name, driver [$driver getName] ([$master getName]) has no faster cell of its size"
        continue
    }
    set guard [slack_through_pin $driver_pin min]
    set before [get_property $pin slew_max]
    $driver swapMaster $variant
    set after_hold [slack_through_pin $driver_pin min]
    if {$after_hold >= min($hold_margin, $guard)} {
        incr drivers_swapped
        puts "fix: [$driver getName] [$master getName] -> [$variant getName] for the slew at $name: [format %.1f $before] -> [format %.1f [get_property $pin slew_max]] ps"
    } else {
        $driver swapMaster $master
        puts "fix: [$driver getName] left as [$master getName]: hold through it would fall to [format %.1f $after_hold] ps"
    }
}

# Find the endpoints short of hold at either corner
set short {}
foreach scene {ff ss} {
    foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
        dict set short [get_full_name [get_property $path endpoint]] 1
    }
}
puts "fix: [dict size $short] endpoints short of hold by the margin of $hold_margin ps"

# Note the routed cells and their nets
proc cell_signature {inst} {
    set nets [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}
    }]
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [cell_signature $inst]
}

# Put a delay cell in front of each short endpoint
# The smallest delay cell that brings hold to the margin is kept, provided setup at the
# endpoint keeps the guard. The cell stands at the endpoint's pin, on its own net. Cells are
# swapped in place rather than removed, since remove_buffers with a name that matches nothing
# takes out every buffer.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set added 0
if {[dict size $short] || [llength $resized_drivers]} {
    remove_fillers
    global_route -start_incremental
}
foreach name [dict keys $short] {
    set pin [get_pins $name]
    set before [expr {min([slack_to_pin $pin min ff], [slack_to_pin $pin min ss])}]
    if {[slack_to_pin $pin max ss] < $setup_guard} {
        puts "fix: $name short of hold by [format %.1f $before] ps, with too little setup to delay"
        continue
    }
    set owner [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$owner eq "NULL"} {
        error "fix: no instance [get_full_name [get_cells -of_objects $pin]] in the database"
    }
    set iterm [$owner findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    set units [[$block getTech] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set buffer fix_hold_$added
    set endpoint_net [$iterm getNet]
    # insert_buffer may append a number to the names that it is given, so the new cell is
    # found as the one cell on the endpoint's net that was not there before.
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location $location -buffer_name $buffer -net_name fix_hold_net_$added
    set inst NULL
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        set candidate [sta::sta_to_db_inst [get_cells -of_objects $other]]
        if {![dict exists $routed [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq "NULL"} {
        error "fix: no new delay cell on the net of $name after insert_buffer"
    }
    puts "fix: [$inst getName] placed at [lmap value [$inst getLocation] {expr {double($value) / $units}}] um for a pin at $location"
    # Take the next larger delay cell until hold meets the margin
    foreach cell $delay_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set after [expr {min([slack_to_pin $pin min ff], [slack_to_pin $pin min ss])}]
        set setup [slack_to_pin $pin max ss]
        if {$after >= $hold_margin || $setup < $setup_guard} {
            break
        }
    }
    if {$setup < $setup_guard && $cell ne [lindex $delay_cells 0]} {
        set cell [lindex $delay_cells [expr {[lsearch $delay_cells $cell] - 1}]]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set after [expr {min([slack_to_pin $pin min ff], [slack_to_pin $pin min ss])}]
        set setup [slack_to_pin $pin max ss]
    }
    set kept $cell
    dict set touched [$endpoint_net getName] $endpoint_net
    set new_net [$iterm getNet]
    dict set touched [$new_net getName] $new_net
    puts "fix: $kept in front of $name: hold [format %.1f $before] -> [format %.1f $after] ps, setup [format %.1f $setup] ps"
    incr added
}

foreach inst $resized_drivers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

if {$added || [llength $resized_drivers]} {
    # Lock every cell that kept its size and place
    # Only the new delay cells then move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_drivers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off the nets of each delay cell (the endpoint's old net, which lost the
    # endpoint to the cell, and the cell's new net to the endpoint) and of each resized driver
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "fix: $added delay cells, [llength $resized_drivers] resized clock drivers, [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
    global_route -end_incremental

    # Route the changed nets in detail; every other wire is kept
    detailed_route \
        -output_drc build/bfn_engine/reports/14_fix_drc.rpt \
        -drc_report_iter_step 1 \
        -verbose 1
    check_antennas -report_file build/bfn_engine/reports/14_fix_antennas.rpt
    set channel [open build/bfn_engine/reports/14_fix_drc.rpt r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "fix: $markers router markers"
    if {$markers} {
        error "fix: the route left $markers router markers"
    }

    # Fill the rows again
    # Plain fillers of each Vt, as in the ECO stage.
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

set left [slew_violators]
puts "fix: $drivers_swapped drivers swapped for slew, [llength $left] slew misses left"
puts "fix: after, new wires not yet extracted: [scene_slacks]"

close_stage build/bfn_engine/14_fix.odb
