# Engine ECO and fill on the routed database

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
engine_open_corners build/bfn_engine/11_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Read the extracted wires at both corners, then the constraints
# The kit has one set of extraction rules, so both corners take the same file. The port
# budgets take the register nearest the mean clock arrival on these wires.
read_spef -corner ss build/bfn_engine/11_route.spef
read_spef -corner ff build/bfn_engine/11_route.spef
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]
release_scan_enable

# Read the clock drivers to resize
# The clock slew stage lists them from the same routed wires at the typical corner, where
# sign-off bounds register clock-pin slew, which this session does not load.
proc read_clock_drivers {file} {
    set block [ord::get_db_block]
    set resizes {}
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "eco: clock driver $name of $from not found in the routed database"
        }
        set master [[ord::get_db] findMaster $to]
        if {$master eq "NULL"} {
            error "eco: no cell $to for clock driver $name"
        }
        lappend resizes $inst $master
    }
    close $channel
    return $resizes
}
set clock_resizes [read_clock_drivers build/bfn_engine/11_clock_drivers.tsv]

# Count the misses
# scan_en is left free here, so hold covers the shift paths as well. Fanout is not counted:
# neither the kit nor the SDC sets a limit, and the count crashes OpenSTA without one.
proc count_misses {} {
    set misses [dict create \
        setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] < 0}] \
        hold [expr {min([sta::worst_slack_scene [sta::find_scene ss] min], [sta::worst_slack_scene [sta::find_scene ff] min]) < 0}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        clock_drivers [expr {[llength $::clock_resizes] / 2}]]
    puts "eco: misses $misses"
    return [tcl::mathop::+ {*}[dict values $misses]]
}
puts "eco: before [scene_slacks]"

if {[count_misses] == 0} {
    puts "eco: nothing to repair, the routed database is kept as it is"
} else {
    # Note the routed cells: size, place and nets
    proc cell_signature {inst} {
        set nets [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}
        }]
        return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    set routed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set routed [$inst getName] [cell_signature $inst]
        }
    }
    set cells_before [llength [$block getInsts]]

    # Repair on the extracted wires
    global_route -start_incremental

    # Resize the listed clock drivers
    # This comes ahead of the repairs, so that they see the drivers' new delays.
    foreach {inst master} $clock_resizes {
        puts "eco: clock driver [$inst getName] [[$inst getMaster] getName] made [$master getName]"
        $inst swapMaster $master
    }

    # Swap each clock gate that misses setup on its enable to an LVT ICGx2
    # The wrapper names the RVT ICGx1, which needs 78 ps of setup on its enable at SS. The LVT
    # ICGx2 with the same function needs 58, and the flow's repair may not choose clock gates.
    set faster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
    set late_gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG*_R [[$inst getMaster] getName]]} {
            set slack [worst_setup_to [sta::find_pin [$inst getName]/ENA]]
            if {$slack ne "-" && $slack < 0} {
                $inst swapMaster $faster
                lappend late_gates $inst
            }
        }
    }
    puts "eco: [llength $late_gates] clock gates swapped to ICGx2_ASAP7_75t_L"

    # Delay the clock of each such gate whose registers come early
    # A gate's clock pin leads its registers by the gate and its branch, and its enable loses
    # that lead. Where the registers also arrive over 15 ps before the mean at SS, a BUFx2 in
    # front of the gate's clock pin brings them nearer the mean and gives the enable its delay.
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set register_mean [mean [lmap {pin scenes} $latencies {sta::time_sta_ui [dict get $scenes ss]}]]
    set delayed 0
    foreach gate $late_gates {
        set arrivals {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set sink [$iterm getInst]
                if {[string match BUF* [[$sink getMaster] getName]]} {
                    lappend nets [[$sink findITerm Y] getNet]
                } else {
                    set pin [sta::find_pin [$sink getName]/[[$iterm getMTerm] getName]]
                    if {[dict exists $latencies $pin]} {
                        lappend arrivals [sta::time_sta_ui [dict get $latencies $pin ss]]
                    }
                }
            }
        }
        if {[llength $arrivals] && [mean $arrivals] < $register_mean - 15.0} {
            set clock_pin [$gate findITerm CLK]
            set name [string map {\\ {} . _ [ _ ] {}} [$gate getName]]_clock_delay
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set source [$clock_pin getNet]
            $clock_pin disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $clock_pin connect $net
            lassign [$clock_pin getAvgXY] found x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr delayed
        }
    }
    puts "eco: $delayed of them clocked one BUFx2 later"
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $kit_repair_dont_use
    # Repair slew and capacitance with a 10 % margin, since the reroute and the later swaps
    # move them by a few per cent (one pin ended 1.6 ps over the 320 ps limit without it).
    repair_design -slew_margin 10 -cap_margin 10

    # Lift the hold buffers off the paths that miss setup
    # Hold repair before routing padded the feed_tready decode where it is shared: a delay cell
    # that one register needs for hold at FF sits on the path of its neighbours that miss setup
    # at SS (up to 90 ps on a 27 ps miss at global route). Each such cell becomes a BUFx2, and
    # the hold misses that this leaves are padded below on the branches whose setup paths have
    # room. Hold repair runs first, so that the cells that it adds on such paths are lifted
    # too. The cells are resized, not removed: removing a buffer on the routed database stops
    # the incremental global route (GRT-0703).
    repair_hold 5
    set lifted {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[string match hold* [get_full_name $cell]] && [string match HB* [get_property $cell ref_name]]} {
                dict set lifted [get_full_name $cell] 1
            }
        }
    }
    set fast_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
    foreach name [dict keys $lifted] {
        replace_cell [get_cells $name] $fast_buffer
    }
    puts "eco: [dict size $lifted] hold cells on paths short of setup made BUFx2"

    # Lift the hold cells that this session added where setup has less than 80 ps
    # The session times a cell that it adds with no wire on its nets (EST-0027), while the
    # rest keep their extracted wires. On the fourth pass an HB4xp67 that hold repair put on
    # feed_tready[5] into credit_q[0] of port 5 took 146 ps at SS once routed, with 127 ps of
    # slew at its output, and left that path 73 ps short, about twice what the session had
    # counted for it. A cell added here whose worst setup path leaves less than 80 ps
    # becomes a BUFx2 as well, and the hold that this gives back is padded below, where the
    # pad's setup room is checked at twice its size.
    set new_lifted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] || ![string match hold* $name] \
                || ![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set paths [find_timing_paths -path_delay max -corner ss -through [get_pins $name/Y] -group_path_count 1]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 80.0} {
            replace_cell [get_cells $name] $fast_buffer
            incr new_lifted
        }
    }
    puts "eco: $new_lifted hold cells added here with less than 80 ps of setup made BUFx2"

    repair_timing -setup -setup_margin 0 -repair_tns 100
    set_dont_use $kit_dont_use

    # Pad the hold misses that repair leaves
    # Repair skips an endpoint whose driver also feeds a path short of setup. Each endpoint
    # still short of hold takes HB2 delay cells, one at a time and up to four, at the pin of its
    # worst hold path nearest to it whose worst setup path leaves twice the pad with 10 ps to
    # spare. That pin is often not the endpoint's own: synthesis decodes feed_tready twice in
    # front of each output register, and the short branch that sets hold at FF joins the long
    # branch that sets setup at SS only in the register's last gate, so a pad on the short
    # branch's input of that gate costs the long branch nothing.
    proc worst_hold_to {pin} {
        set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
        return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    }
    proc worst_setup_through {pin} {
        set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
        return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
    }
    proc pad_pin {endpoint need} {
        set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
        if {![llength $paths]} {
            return ""
        }
        set pins {}
        foreach point [get_property [lindex $paths 0] points] {
            lappend pins [get_property $point pin]
        }
        foreach pin [lreverse $pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set setup [worst_setup_through $pin]
            if {$setup ne "-" && $setup >= $need} {
                return $pin
            }
        }
        return ""
    }
    set padded_pins 0
    set pads 0
    set off_endpoint 0
    # The endpoints are taken before any edit, which leaves the found paths stale.
    set short [lmap path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
        get_property $path endpoint
    }]
    foreach endpoint $short {
        set endpoint_iterm [sta::sta_to_db_pin $endpoint]
        if {$endpoint_iterm eq "NULL" || $endpoint_iterm eq ""} {
            continue
        }
        for {set count 0} {$count < 4} {incr count} {
            set hold [worst_hold_to $endpoint]
            if {$hold >= 0} {
                break
            }
            set pin [pad_pin $endpoint [expr {2 * (-$hold) + 10}]]
            if {$pin eq ""} {
                break
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne $endpoint_iterm} {
                incr off_endpoint
            }
            incr pads
            insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [list $pin] \
                -buffer_name eco_hold_$pads -net_name eco_hold_${pads}_net
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "HB2xp67_ASAP7_75t_L"} {
                error "eco: no delay cell found in front of [get_full_name $pin]"
            }
            lassign [$iterm getAvgXY] found x y
            [$driver getInst] setLocation $x $y
            [$driver getInst] setPlacementStatus PLACED
        }
        if {$count} {
            incr padded_pins
        }
    }
    puts "eco: $off_endpoint of the HB2 cells on a branch of the hold path ahead of its endpoint"
    puts "eco: $pads HB2 cells in front of $padded_pins endpoints that repair left short of hold"
    puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

    # Lock every cell that kept its size
    # Only new and resized cells then move in legalisation.
    set locked {}
    dict for {name cell} $routed {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $cell 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Count the nets whose pins were added, resized, moved or joined to another net
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [cell_signature $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "eco: [dict size $touched] nets with added, resized, moved or rejoined pins"

    # Take the wires off every signal net, and route the whole design again on its guides
    # An incremental route that took the wires off only those nets (4,888, a fifth of the
    # design's) stopped in its third iteration with DRT-1231, a pin without access point on a
    # net that had kept its wires. The router's time follows the die's area more than the count
    # of nets (that route's first iteration took 16.5 minutes, the whole design's 20), so the
    # whole design is routed again, on the global route's guides with the changed nets' updated.
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires taken off all $destroyed routed signal nets"
    global_route -end_incremental -congestion_report_file build/bfn_engine/reports/12_eco_congestion.rpt

    # Route in detail
    # Should the router still stop on a pin without access point, that pin's net loses any
    # wire and the route starts again, three times at most; a fourth stop fails the stage.
    # The router's messages are copied into a string as well as the log, since the Tcl error
    # carries only the message's number.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc build/bfn_engine/reports/12_eco_drc.rpt \
                -drc_report_iter_step 1 \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error "eco: detailed route stopped: $message"
        }
        set iterm NULL
        foreach name [list $pin [string map {\\ {}} $pin]] {
            if {[set iterm [$block findITerm $name]] ne "NULL"} {
                break
            }
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: detailed route stopped on $pin, which has no net"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: route attempt $attempt stopped on $pin without access point; [[$iterm getNet] getName] rerouted"
    }
    check_antennas -report_file build/bfn_engine/reports/12_eco_antennas.rpt
    set channel [open build/bfn_engine/reports/12_eco_drc.rpt r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco: $markers router markers"
}

# Fill every gap in the rows
# Plain fillers only, since decap cells carry M1 that can break spacing to the routed wires.
# Each Vt has its own, because the implant of a filler must match its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

close_stage build/bfn_engine/12_eco.odb
