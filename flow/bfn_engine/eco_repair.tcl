# Engine functional ECO: repair of the changed logic on its routed and extracted layout
#
# The patch's cells come from synthesis at their smallest drive, and the route of the change
# (flow/bfn_engine/eco_route.tcl) gives their nets real wires: in the first run on the release
# 1.0.1 base, new gates of drive 1 drove nets of up to 150 um, with 144 slew misses, and the
# flag of a scaling unit missed setup by 264 ps at SS. This stage repairs the change alone, on
# the extracted wires of its route:
#
# - Free to change: the new cells, the nets that the change routed (clock nets excepted), and
#   the base cells with a pin on one of those nets, so that a buffer can take new loads off a
#   base driver. Every other cell and net is dont_touch.
# - Slew and capacitance (repair_design), then setup (repair_timing by threshold-voltage swap,
#   sizing and buffering only: no buffer removal, cloning or pin swap), then hold.
# - A base cell that repair resized keeps its outline, pins and place: where the new size has
#   another outline, the cell takes the same threshold voltage at its base size instead. A base
#   cell is never moved or removed.
# - The new cells and buffers are legalised with every base cell locked, into free sites.
# - Every net whose pins changed or moved loses its wires, and the patched layout is written as
#   DEF for a second route by flow/bfn_engine/eco_route.tcl.
#
# Timing here reads the route's SPEF for every net that repair leaves alone; a net that repair
# changes has no wire estimate (EST-0027), so the second route, its extraction and the swap stage
# judge the result.

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
source flow/bfn_engine/eco_def.tcl
set ::clock_tree_built 1

foreach name {ECO_REPAIR_DB ECO_REPAIR_SPEF ECO_REPAIR_ADDED ECO_REPAIR_ROUTED ECO_REPAIR_CLOCK_COUPLED ECO_REPAIR_OUTPUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_repair: $name is not set"
    }
}
foreach file [list $::env(ECO_REPAIR_DB) $::env(ECO_REPAIR_SPEF) $::env(ECO_REPAIR_ADDED) $::env(ECO_REPAIR_ROUTED) \
        $::env(ECO_REPAIR_CLOCK_COUPLED)] {
    if {![file readable $file]} {
        error "eco_repair: no file $file"
    }
}
set output_dir $::env(ECO_REPAIR_OUTPUT_DIR)

# The largest move of a cell of the change from its place after the change's route
set max_displacement_um 20.0

engine_open_corners $::env(ECO_REPAIR_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(ECO_REPAIR_SPEF)
read_spef -corner ff $::env(ECO_REPAIR_SPEF)
# scan_en is left free, as in the base's repair, so that the shift paths keep their hold.
release_scan_enable
puts "eco_repair: before [scene_slacks] slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

# The change's cells and routed nets
set new_cells {}
set channel [open $::env(ECO_REPAIR_ADDED) r]
gets $channel
while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[$block findInst $name] eq "NULL"} {
        error "eco_repair: cell $name of the change is not in the database"
    }
    dict set new_cells $name 1
}
close $channel
# The base nets beside clock nets (flow/bfn_engine/eco_clock_coupled.py), which a base cell
# sized in place would have routed again
set clock_coupled {}
set channel [open $::env(ECO_REPAIR_CLOCK_COUPLED) r]
gets $channel
while {[gets $channel line] >= 0} {
    dict set clock_coupled [lindex [split $line \t] 0] 1
}
close $channel
set routed_nets {}
set channel [open $::env(ECO_REPAIR_ROUTED) r]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set routed_nets $name 1
    }
}
close $channel

# Take the fill out: repair places into the free sites, and fill goes back after the route.
remove_fillers

# Note every cell and net as it is
# A net's signature is its pins with their cells' places and sizes (a threshold-voltage swap
# keeps the pins), so that a net whose pins changed or moved is found after repair.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
            [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]]
    }
    return [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_signature $net]
    }
}

# Free what the change made, and hold the rest
set held_cells 0
set free_base_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    set on_routed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $routed_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
            set on_routed 1
        }
    }
    # Registers, clock gates and macros among them are free only to take a buffer before their
    # pins: the kit's repair cells leave out every register and clock gate, and a macro has no
    # other size.
    if {$on_routed} {
        incr free_base_cells
    } else {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $routed_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco_repair: [dict size $new_cells] cells of the change and $free_base_cells base cells on its nets free, $held_cells cells and $held_nets nets dont_touch"

# Repair
set cells_before [llength [$block getInsts]]
unset_dont_use *_ASAP7_75t_SL
set_dont_use $kit_repair_dont_use
# The margins allow for the routes after this stage: in the third run, one net of the change
# (_06901_, 170 um long) read 21.6 fF of wire here and 29.5 fF after the repair's route, and
# its slew went from 241 ps, within the margin of 10% used then, to 328 ps at SS (limit 320 ps).
repair_design -slew_margin 30 -cap_margin 20
puts "eco_repair: after repair_design [scene_slacks] slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count], [expr {[llength [$block getInsts]] - $cells_before}] buffers"
repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup,buffer" -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
puts "eco_repair: after setup repair [scene_slacks]"
repair_hold 5
set_dont_use $kit_dont_use
puts "eco_repair: after hold repair [scene_slacks] slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

# Size base cells only into free sites
# A threshold-voltage swap keeps outline and pins. A base cell that repair gave another outline
# keeps it only where it fits in place: the change's cells and the new buffers are legalised with
# it and every other base cell locked, and a resized base cell that the legaliser moved, or one
# with a net beside a clock net, takes its base size at the new threshold voltage instead, back
# in its place. The nets of a cell kept at a new outline are routed again, since its pins moved.
proc vt_of {master} {
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
    return $vt
}
proc stem_of {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
}
set swapped {}
set outline_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name] || ![dict exists $before_cells $name]} {
        continue
    }
    set base_master [lindex [dict get $before_cells $name] 0]
    set master [$inst getMaster]
    if {$master eq $base_master} {
        continue
    }
    if {[stem_of $master] eq [stem_of $base_master]} {
        lappend swapped [list $name [$base_master getName] [$master getName]]
    } else {
        dict set outline_changed $name $inst
    }
}
proc legalise {free} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before_cells $name] && ![dict exists $::new_cells $name] && ![dict exists $free $name]} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before_cells $name] && ![dict exists $::new_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $::before_cells $name] 2]
        }
    }
}
set pulled {}
foreach inst [$block getInsts] {
    dict set pulled [$inst getName] [$inst getLocation]
}
legalise $outline_changed
set resized {}
set reverted {}
dict for {name inst} $outline_changed {
    lassign [dict get $before_cells $name] base_master location - orient
    set master [$inst getMaster]
    set beside_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_coupled [string map {\\ {}} [$net getName]]]} {
            set beside_clock 1
        }
    }
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient && !$beside_clock} {
        lappend resized [list $name [$base_master getName] [$master getName]]
        continue
    }
    set same_outline [$db findMaster [stem_of $base_master]_ASAP7_75t_[vt_of $master]]
    if {$same_outline eq "NULL" || [$same_outline getWidth] != [$base_master getWidth]} {
        set same_outline $base_master
    }
    $inst swapMaster $same_outline
    $inst setOrient $orient
    $inst setLocation {*}$location
    lappend reverted [list $name [$base_master getName] [$master getName] [$same_outline getName]]
    if {$same_outline ne $base_master} {
        lappend swapped [list $name [$base_master getName] [$same_outline getName]]
    }
}
if {[llength $reverted]} {
    # Legalise again with the reverted cells back in their places and locked
    foreach inst [$block getInsts] {
        if {![dict exists $before_cells [$inst getName]]} {
            $inst setLocation {*}[dict get $pulled [$inst getName]]
        } elseif {[dict exists $new_cells [$inst getName]]} {
            $inst setLocation {*}[dict get $pulled [$inst getName]]
        }
    }
    set kept {}
    foreach entry $resized {
        dict set kept [lindex $entry 0] 1
    }
    legalise $kept
}
foreach entry $resized {
    puts "eco_repair: base cell [lindex $entry 0] [lindex $entry 1] sized to [lindex $entry 2] in place"
}
foreach entry $reverted {
    puts "eco_repair: base cell [lindex $entry 0] [lindex $entry 1] sized to [lindex $entry 2] by repair, no room in place or a net beside a clock, kept at [lindex $entry 3]"
}
puts "eco_repair: [llength $swapped] base cells swapped to another threshold voltage, [llength $resized] sized in place, [llength $reverted] kept at their outline"
check_placement -verbose

# Check the base and the moves
set worst_move 0.0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before_cells $name] - location - orient
    if {[dict exists $new_cells $name]} {
        lassign $location x0 y0
        lassign [$inst getLocation] x y
        set worst_move [expr {max($worst_move, (abs($x - $x0) + abs($y - $y0)) / double($units))}]
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "eco_repair: base cell $name moved"
    }
}
foreach name [dict keys $before_cells] {
    if {[$block findInst $name] eq "NULL"} {
        error "eco_repair: cell $name was removed"
    }
}
puts "eco_repair: [llength $added] cells added, cells of the change moved [format %.1f $worst_move] um at most"
if {$worst_move > $max_displacement_um} {
    error "eco_repair: a cell of the change moved [format %.1f $worst_move] um, over $max_displacement_um"
}

# Take the wires off every net whose pins changed or moved
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        # A held net may change only by a base cell sized in place on it
        if {![dict exists $before_nets $name] || [lmap pin [dict get $before_nets $name] {lrange $pin 0 3}]
                ne [lmap pin [net_signature $net] {lrange $pin 0 3}]} {
            error "eco_repair: held net $name changed"
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set to_route $name 1
}
foreach name [dict keys $before_nets] {
    if {[$block findNet $name] eq "NULL" && ![dict exists $routed_nets $name]} {
        error "eco_repair: base net $name was removed"
    }
}
puts "eco_repair: [dict size $to_route] nets to route again"

# The dont_touch marks are the session's own: the route and the later stages start free.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect

# Write the repaired layout for the route, in the base's port order, and the lists
set def [file join $output_dir 15_repaired.def]
write_def $def
reorder_def_pins $def [lmap bterm [$block getBTerms] {$bterm getName}]
set channel [open [file join $output_dir eco_repair_touched.txt] w]
puts $channel [join [lsort [dict keys $to_route]] \n]
close $channel
set channel [open [file join $output_dir eco_repair_added.tsv] w]
puts $channel "instance\tcell\tx_um\ty_um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $channel
set channel [open [file join $output_dir eco_repair_resized.tsv] w]
puts $channel "instance\tbase_cell\tcell"
foreach entry [lsort -index 0 [concat $swapped $resized]] {
    puts $channel [join $entry \t]
}
foreach name [lsort [dict keys $new_cells]] {
    set inst [$block findInst $name]
    set base_master [lindex [dict get $before_cells $name] 0]
    if {[$inst getMaster] ne $base_master} {
        puts $channel "$name\t[$base_master getName]\t[[$inst getMaster] getName]"
    }
}
close $channel
puts "eco_repair: wrote $def"
