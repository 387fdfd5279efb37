# Engine functional ECO: route the changed nets with every other net's wires held
#
# flow/bfn_engine/eco_change.tcl writes the patched layout as DEF with the nets whose pins
# changed unrouted, and lists those nets. This session reads that DEF alone: the router stops on
# a database that already holds access points once other nets are held (signal 11 in
# dbITerm::setAccessPoint), and starts cleanly from a DEF.
#
# The router rewrites the wires of every regular net that it reads, and takes up neighbours that
# stand in its way, whatever their wire type. Every routed net that is not to be routed is
# therefore made special for the route, with a copy of its wires as special wires: the router
# reads those as fixed shapes and leaves the net's own wires as they are. The copies go once the
# route is done. A copy keeps each shape's rectangle: segments with their extensions, vias at
# their origins. The global route then sees only the nets to route. The router writes each
# special net's copy back as regular wires, so the held nets' own wires are detached from them
# across the route and attached again after, and every held net is checked to have the wires
# that it had before.
#
# The first route routes the listed nets and the held nets that cross their cells. A net to
# route whose pin has no free access gives a marker against a held net, and the router's check
# of the result (flow/bfn_engine/eco_route_check.tcl) finds the rules that the router does not
# apply against held wires. Either way the nets in the markers go to a later route: the held
# ones are added to the list ECO_ROUTE_RELEASE, every one of them to the round list
# NAME_round.txt with those of earlier rounds, and the session exits with code 3. A later route
# reads the last route's result, NAME_routed.def, takes the wires off the round's nets alone and
# routes them with every other net held, those routed before included. In the fifth run every
# route routed all of the change's nets again, and each check found new markers beside other
# held nets (29, 13 and 10 in three checks). Eight routes at most (mk/eco.mk), and at most
# max_rerouted nets given back; beyond that the stage fails rather than route the whole design
# again. Fill goes back in after the route.

foreach name {ECO_ROUTE_DEF ECO_ROUTE_NETS ECO_ROUTE_RELEASE ECO_ROUTE_ATTEMPT ECO_ROUTE_LEFS ECO_ROUTE_OUTPUT_DB
        ECO_ROUTE_OUTPUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route: $name is not set"
    }
}
source flow/bfn_engine/eco_def.tcl
set output_dir $::env(ECO_ROUTE_OUTPUT_DIR)
# The route of the change and the route of its repair write their lists and reports under names
# of their own: ECO_ROUTE_NAME is eco_route or eco_repair_route.
set name_of_route eco_route
if {[info exists ::env(ECO_ROUTE_NAME)] && $::env(ECO_ROUTE_NAME) ne ""} {
    set name_of_route $::env(ECO_ROUTE_NAME)
}
foreach file [concat [list $::env(ECO_ROUTE_DEF) $::env(ECO_ROUTE_NETS) $::env(ECO_ROUTE_RELEASE)] $::env(ECO_ROUTE_LEFS)] {
    if {![file readable $file]} {
        error "eco_route: no file $file"
    }
}

# The most held nets that may be given back to the router, and the router's iterations a route
# A marker against a held net does not go away with more iterations, so a route ends after a
# few; the later iterations only visit the windows with markers. On the engine the first route
# went from 1,332 violations to 23 in four iterations, 6 of them between routed nets alone.
set max_rerouted 400
set route_iterations 8

# A later route reads the last route's result and routes the nets of its round list alone
set round_list [file join $output_dir ${name_of_route}_round.txt]
set routed_def [file join $output_dir ${name_of_route}_routed.def]
set round {}
if {$::env(ECO_ROUTE_ATTEMPT) > 1 && [file readable $round_list] && [file readable $routed_def]} {
    set channel [open $round_list r]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            dict set round $name 1
        }
    }
    close $channel
}
set input_def [expr {[dict size $round] ? $routed_def : $::env(ECO_ROUTE_DEF)}]

foreach lef $::env(ECO_ROUTE_LEFS) {
    read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
puts "eco_route: route $::env(ECO_ROUTE_ATTEMPT) from $input_def, [expr {[dict size $round] ? "[dict size $round] nets of the last markers" : "every listed net"}] to route"

# The nets that the stage routes
# The first route finds them without wires; a later route finds them routed.
set channel [open $::env(ECO_ROUTE_NETS) r]
set to_route {}
foreach name [split [read $channel] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name to route is not in the DEF"
    }
    if {![dict size $round] && [$net getWire] ne "NULL"} {
        error "eco_route: net $name to route still has wires"
    }
    dict set to_route $name 1
}
close $channel
if {![dict size $to_route]} {
    error "eco_route: no net to route"
}

# The held nets given back to the router by earlier routes
set released {}
set channel [open $::env(ECO_ROUTE_RELEASE) r]
foreach name [split [read $channel] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $to_route $name]} {
        error "eco_route: net $name to give back is not a held net of the DEF"
    }
    if {![dict size $round] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set released $name 1
}
close $channel
if {[dict size $released] > $max_rerouted} {
    error "eco_route: [dict size $released] nets given back to the router, over $max_rerouted"
}

# The nets that this route routes: every one in the first route, the round's in a later one
set routing {}
if {[dict size $round]} {
    foreach name [dict keys $round] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "eco_route: net $name of the round list is not a signal net of the DEF"
        }
        if {![dict exists $to_route $name] && ![dict exists $released $name]} {
            error "eco_route: net $name of the round list was neither listed nor given back"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set routing $name 1
    }
} else {
    set routing [dict merge $to_route $released]
}

# Give the router the held nets whose wires cross a cell on a net to route
# The router takes held wires as fixed shapes and checks them against no cell, so a base wire
# over a new or moved cell's pin or inner shape on the same layer stays in the layout as a
# short (three new flops of the third run, found only by sign-off's LVS). Shapes that touch
# count, and a pin of the held net's own is its connection. Macros never move and are left out.
set units [$block getDbUnitsPerMicron]
set bin [expr {2 * $units}]
set cell_boxes {}
set cell_layers {}
proc add_cell_box {layer net xl yl xh yh} {
    for {set gx [expr {$xl / $::bin}]} {$gx <= $xh / $::bin} {incr gx} {
        for {set gy [expr {$yl / $::bin}]} {$gy <= $yh / $::bin} {incr gy} {
            dict lappend ::cell_boxes "$layer $gx $gy" [list $xl $yl $xh $yh $net]
        }
    }
    dict set ::cell_layers $layer 1
}
proc add_master_box {inst box net} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    switch -- [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {[$master getHeight] - $yh}] [expr {[$master getHeight] - $yl}]] yl yh}
        MY {lassign [list [expr {[$master getWidth] - $xh}] [expr {[$master getWidth] - $xl}]] xl xh}
        R180 {
            lassign [list [expr {[$master getHeight] - $yh}] [expr {[$master getHeight] - $yl}]] yl yh
            lassign [list [expr {[$master getWidth] - $xh}] [expr {[$master getWidth] - $xl}]] xl xh
        }
        default {error "eco_route: [$inst getName] has orientation [$inst getOrient]"}
    }
    add_cell_box [[$box getTechLayer] getName] $net [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]
}
set crossed_cells {}
foreach name [dict keys $routing] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            dict set crossed_cells [$inst getName] $inst
        }
    }
}
foreach inst [dict values $crossed_cells] {
    foreach iterm [$inst getITerms] {
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                add_master_box $inst $box $net
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        add_master_box $inst $box ""
    }
}
proc crosses_cell {name layer xl yl xh yh} {
    if {![dict exists $::cell_layers $layer]} {
        return 0
    }
    for {set gx [expr {$xl / $::bin}]} {$gx <= $xh / $::bin} {incr gx} {
        for {set gy [expr {$yl / $::bin}]} {$gy <= $yh / $::bin} {incr gy} {
            if {![dict exists $::cell_boxes "$layer $gx $gy"]} {
                continue
            }
            foreach entry [dict get $::cell_boxes "$layer $gx $gy"] {
                lassign $entry cxl cyl cxh cyh net
                if {$net ne $name && $xl <= $cxh && $cxl <= $xh && $yl <= $cyh && $cyl <= $yh} {
                    return 1
                }
            }
        }
    }
    return 0
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing {}
set newly_released {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routing $name]} {
        continue
    }
    set crosses 0
    $path_iterator begin [$net getWire]
    while {!$crosses && [$path_iterator getNextPath $wire_path]} {
        while {!$crosses && [$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    if {[crosses_cell $name [[$box getTechLayer] getName] [expr {[$box xMin] + [$point getX]}] \
                            [expr {[$box yMin] + [$point getY]}] [expr {[$box xMax] + [$point getX]}] \
                            [expr {[$box yMax] + [$point getY]}]]} {
                        set crosses 1
                    }
                }
            } elseif {[crosses_cell $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set crosses 1
            }
        }
    }
    if {$crosses} {
        odb::dbWire_destroy [$net getWire]
        if {![dict exists $to_route $name] && ![dict exists $released $name]} {
            dict set released $name 1
            dict set newly_released $name 1
        }
        dict set routing $name 1
        dict set crossing $name 1
        puts "eco_route: $name crosses a cell on a net to route, and is routed again"
    }
}
set channel [open $::env(ECO_ROUTE_RELEASE) a]
foreach name [dict keys $newly_released] {
    puts $channel $name
}
close $channel
puts "eco_route: [dict size $crossing] held nets cross the [dict size $crossed_cells] cells on the nets to route, and are given to the router"
if {[dict size $released] > $max_rerouted} {
    error "eco_route: [dict size $released] nets given back to the router, over $max_rerouted"
}

# A net's wires, as the entries and shapes of its wire
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    return [list [$wire length] [$wire count]]
}

# Hold a net: a special copy of its wires
set held {}
set held_wires {}
set held_signatures {}
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    $::path_iterator begin [$net getWire]
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $::path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            if {$dx < $dy} {
                set direction $::odb::dbSBox_VERTICAL
                set width $dx
            } else {
                set direction $::odb::dbSBox_HORIZONTAL
                set width $dy
            }
            # The router reads a special wire by its centre line, which an odd width has not.
            if {$width % 2} {
                error "eco_route: [$net getName] has a shape of odd width $width on [[$shape getTechLayer] getName]"
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                COREWIRE $direction
        }
    }
    # The router writes a special net's copy back as its regular wires, so the net's own wires
    # are detached from it across the route and attached again after.
    set wire [$net getWire]
    $wire detach
    dict set ::held_wires [$net getName] $wire
    $net setSpecial
    dict set ::held [$net getName] $net
}

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set held_signatures [$net getName] [wire_signature $net]
        hold_net $net
    }
}
puts "eco_route: [dict size $routing] nets to route in this route, [dict size $to_route] listed and [dict size $released] given back in all, [dict size $held] nets held, [expr {[clock seconds] - $start}] s"

# Keep the routed nets off the held clock wires
# A new wire beside a clock wire adds its coupling to the clock net, and every register below
# moves. In the first run on the release 1.0.1 base, one rerouted data net ran beside the core
# clock's column trunk on M6 and added 2.7 fF to it, which moved every register under that
# trunk by up to 2.9 ps at SS (the bound is 1 ps). Each held clock shape on the clock layers
# (M4 to M7) therefore gets an obstruction for the route, keepout_tracks tracks wider on each
# side across the layer's direction and one track longer at each end, so that no routed wire
# runs on the tracks next to it. The obstructions go once the route is done.
set keepout_tracks 2
set keepout_layers {M4 M5 M6 M7}
set keepouts {}
foreach net [dict values $held] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $keepout_layers} {
                continue
            }
            set pitch [$layer getPitch]
            set across [expr {$keepout_tracks * $pitch}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set dx $pitch
                set dy $across
            } else {
                set dx $across
                set dy $pitch
            }
            lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
}
puts "eco_route: [llength $keepouts] obstructions beside the held clock wires on $keepout_layers, $keepout_tracks tracks a side"

# The held nets of the cells within 3 um of an instance
proc nets_beside {inst} {
    set block [ord::get_db_block]
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin
                && [$other_box yMax] >= [$box yMin] - $margin && [$other_box yMin] <= [$box yMax] + $margin} {
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $::held [$net getName]]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return [dict values $nets]
}

# Route
set drc_report [file join $output_dir ${name_of_route}_drc.rpt]
global_route -congestion_report_file [file join $output_dir ${name_of_route}_congestion.rpt]
file delete $drc_report
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $drc_report \
        -droute_end_iter $route_iterations \
        -verbose 1
} message]
set output [utl::teeStringEnd]
set give_back {}
if {$failed} {
    # A pin without access point stops the router: that pin's net and the held nets of the
    # cells within 3 um of it are given back, and the next route starts again from the DEF.
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        error "eco_route: detailed route stopped: $message"
    }
    set iterm NULL
    foreach name [list $pin [string map {\\ {}} $pin]] {
        if {[set iterm [$block findITerm $name]] ne "NULL"} {
            break
        }
    }
    if {$iterm eq "NULL"} {
        error "eco_route: detailed route stopped on $pin, which is not in the database"
    }
    set give_back [nets_beside [$iterm getInst]]
    set own [$iterm getNet]
    if {$own ne "NULL" && [dict exists $held [$own getName]]} {
        lappend give_back $own
    }
    puts "eco_route: the route stopped on $pin without access point"
    file delete $round_list $routed_def
    set channel [open $::env(ECO_ROUTE_RELEASE) a]
    foreach net $give_back {
        if {![dict exists $to_route [$net getName]] && ![dict exists $released [$net getName]]} {
            puts "eco_route: [$net getName] given back to the router"
            puts $channel [$net getName]
            dict set released [$net getName] 1
        }
    }
    close $channel
    if {[dict size $released] > $max_rerouted} {
        error "eco_route: [dict size $released] nets given back to the router, over $max_rerouted"
    }
    puts "eco_route: route again from the DEF, [dict size $released] nets given back in all"
    exit 3
}
if {![file readable $drc_report]} {
    error "eco_route: the router wrote no report $drc_report"
}
set channel [open $drc_report r]
set report [read $channel]
close $channel
set markers [regexp -all -line {^violation type} $report]
puts "eco_route: the route ended with $markers router markers"
set next_round {}
if {$markers} {
    foreach {- name} [regexp -all -inline -line {net:(\S+)} $report] {
        if {[dict exists $held $name]} {
            lappend give_back [dict get $held $name]
            dict set next_round $name 1
        } elseif {[dict exists $routing $name]} {
            dict set next_round $name 1
        }
    }
    set give_back [lsort -unique $give_back]
    if {![llength $give_back]} {
        error "eco_route: $markers router markers among the routed nets alone, see $drc_report"
    }
    file copy -force $drc_report [file join $output_dir ${name_of_route}_drc_$::env(ECO_ROUTE_ATTEMPT).rpt]
}

# Take the obstructions and the copies off, and attach each held net's own wires again
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]]} {
    error "eco_route: [llength [$block getObstructions]] obstructions are left in the layout"
}
foreach net [dict values $held] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $held_wires [$net getName]] attach $net
}

# Write the result for a later route, in the base's port order, and hand the markers' nets to it
write_def $routed_def
reorder_def_pins $routed_def [lmap bterm [$block getBTerms] {$bterm getName}]
if {[llength $give_back]} {
    set channel [open $::env(ECO_ROUTE_RELEASE) a]
    foreach net $give_back {
        set name [$net getName]
        if {![dict exists $to_route $name] && ![dict exists $released $name]} {
            puts "eco_route: $name given back to the router"
            puts $channel $name
            dict set released $name 1
        }
    }
    close $channel
    if {[dict size $released] > $max_rerouted} {
        error "eco_route: [dict size $released] nets given back to the router, over $max_rerouted"
    }
    foreach name [dict keys $round] {
        dict set next_round $name 1
    }
    set channel [open $round_list w]
    puts $channel [join [lsort [dict keys $next_round]] \n]
    close $channel
    puts "eco_route: route again with the [dict size $next_round] nets of the markers, [dict size $released] nets given back in all"
    exit 3
}
check_antennas -report_file [file join $output_dir ${name_of_route}_antennas.rpt]

# Count the nets routed
# Those to route, those given back to the router, and any other whose wires changed, which
# would show the hold to have failed.
set moved {}
dict for {name signature} $held_signatures {
    if {[dict exists $released $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        lappend moved $name
    }
}
set unrouted {}
foreach name [concat [dict keys $to_route] [dict keys $released]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
# Clock nets given back to the router join the ECO's list of touched clock nets for the
# clock-slew check (mk/eco.mk).
set channel [open [file join $output_dir ${name_of_route}_clock_nets.txt] w]
foreach name [lsort [dict keys $released]] {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
        puts $channel $name
    }
}
close $channel
set channel [open [file join $output_dir ${name_of_route}_nets.txt] w]
puts $channel [join [concat [lsort [dict keys $to_route]] [lsort [dict keys $released]]] \n]
close $channel
puts "eco_route: nets routed: [dict size $to_route] with changed pins, [dict size $released] more given back to the router (bound $max_rerouted), [dict size $routing] in this route"
if {[llength $moved]} {
    error "eco_route: [llength $moved] held nets have other wires than before the route, such as [lrange $moved 0 4]"
}
if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] nets to route have no wires, such as [lrange $unrouted 0 4]"
}

# Fill the gaps again and connect the supplies
# Plain fillers only, as in the base's ECO (flow/bfn_engine/eco.tcl).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(ECO_ROUTE_OUTPUT_DB)
puts "eco_route: wrote $::env(ECO_ROUTE_OUTPUT_DB), [expr {[clock seconds] - $start}] s"
