# Engine functional ECO on the base layout
#
# The patch (flow/bfn_engine/eco_patch.py) lists the cells that the changed RTL adds, the base
# register inputs and output ports that it drives anew, and the base gates whose logic is gone.
# This stage makes those edits on the base's final database, places the new cells in free sites
# with every base cell kept in place, stitches the new flops into the core scan chains, hangs
# them on clock leaves chosen below, and writes the patched layout whose changed nets
# flow/bfn_engine/eco_route.tcl then routes.

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
source flow/bfn_engine/eco_def.tcl
set ::clock_tree_built 1

set base_db $::env(ECO_BASE_DB)
set base_spef $::env(ECO_BASE_SPEF)
set patch_file $::env(ECO_PATCH)
set base_chains $::env(ECO_BASE_CHAINS)
set clock_coupled_file $::env(ECO_CLOCK_COUPLED)
set output_db $::env(ECO_OUTPUT_DB)
set output_dir $::env(ECO_OUTPUT_DIR)
foreach file [list $base_db $base_spef $patch_file $base_chains $clock_coupled_file] {
    if {![file readable $file]} {
        error "eco_change: no file $file"
    }
}
file mkdir $output_dir

# The largest move of a new cell from where its pins pull it
set max_displacement_um 20.0

engine_open_corners $base_db
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
read_spef -corner ss $base_spef
read_spef -corner ff $base_spef
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]

# The database's name of a netlist name
# The database keeps brackets that are part of a name escaped, to tell them from bus indices.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A register's or clock gate's clock pin
proc is_clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# Note the base: placement and the registers at the ports
set base_places {}
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set port_cells [port_registers]
set port_clock_nets {}
foreach name $port_cells {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco_change: port register $name is not in the database"
    }
    foreach iterm [$inst getITerms] {
        if {[is_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
            dict set port_clock_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "eco_change: base [scene_slacks]"
puts "eco_change: [llength $port_cells] port registers on [dict size $port_clock_nets] clock nets"

# Read the patch
set cells {}
set pins {}
set endpoints {}
set outputs {}
set channel [open $patch_file r]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        cell {lappend cells [lrange $fields 1 2]}
        pin {lappend pins [lrange $fields 1 4]}
        endpoint {lappend endpoints [lrange $fields 1 4]}
        output {lappend outputs [lrange $fields 1 3]}
        default {error "eco_change: unread line in $patch_file: $line"}
    }
}
close $channel
if {![llength $cells] && ![llength $endpoints] && ![llength $outputs]} {
    error "eco_change: $patch_file changes nothing"
}
puts "eco_change: patch of [llength $cells] cells, [llength $endpoints] endpoints, [llength $outputs] outputs"

# Take the fill out
# It goes back in once the new cells are placed.
remove_fillers
global_route -start_incremental

# Add the new cells
# Registers keep the changed netlist's names and become scan flops of the same drive and Vt.
# Gates are named eco_ and their netlist number, so that no name meets a base one.
set touched_nets {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] $net
    }
}
set new_cells {}
set new_flops {}
foreach entry $cells {
    lassign $entry name type
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $type -> drive vt]} {
        set type SDFHx${drive}_ASAP7_75t_$vt
        set inst_name [db_name $name]
    } elseif {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $type]} {
        error "eco_change: no rule for a new $type ($name)"
    } else {
        set inst_name eco_[string trim $name _]
    }
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
        error "eco_change: no cell $type for $name"
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "eco_change: $inst_name is already in the base"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set new_cells $name $inst
    if {[string match SDF* $type]} {
        lappend new_flops $inst
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set net [odb::dbNet_create $block ${inst_name}_[$mterm getName]]
            [$inst findITerm [$mterm getName]] connect $net
            touch $net
        }
    }
}

# Find the database net of a patch source
# A base cell's output is its net in the base; an input port's is the net after its input
# buffer, as the synthesised logic saw it.
proc source_net {source {hints -}} {
    set block [ord::get_db_block]
    lassign [split $source :] kind reference
    switch -- $kind {
        new {
            set pin [lindex [split $reference /] end]
            set name [join [lrange [split $reference /] 0 end-1] /]
            set inst [dict get $::new_cells $name]
            return [[$inst findITerm $pin] getNet]
        }
        base {
            set pin [lindex [split $reference /] end]
            set name [join [lrange [split $reference /] 0 end-1] /]
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                # The layout flow removed this synthesis buffer or gate: take its net, or the
                # net behind the buffer.
                foreach hint [split $hints ,] {
                    set net [$block findNet [db_name $hint]]
                    if {$net ne "NULL"} {
                        return $net
                    }
                }
                error "eco_change: base cell $name and its nets $hints are not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco_change: $name/$pin has no net in the database"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} {
                error "eco_change: no port $reference"
            }
            set net [$bterm getNet]
            # Follow the port's buffers to the net that the base's logic reads: a port with a
            # hold delay cell ahead of its input buffer (13 AHB address ports) would otherwise
            # give its new loads no buffer at all.
            for {set depth 0} {$depth < 4} {incr depth} {
                set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
                if {[llength $loads] != 1} {
                    break
                }
                set buffer [[lindex $loads 0] getInst]
                if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                    break
                }
                set net [[$buffer findITerm Y] getNet]
            }
            if {$net eq [$bterm getNet]} {
                puts "eco_change: port $reference has no input buffer in the base, and drives its new loads itself"
            }
            return $net
        }
        default {
            error "eco_change: source $source is not handled"
        }
    }
}

# Keep the wires beside the clock nets
# A base net that takes a new load is routed again, and leaves its old tracks: where those run
# beside a clock net, the clock loses that coupling and its registers move (2.5 ps at SS on two
# port registers in the first repaired run, from one weight-store write-data net). The base nets
# listed by flow/bfn_engine/eco_clock_coupled.py couple to clock nets by 1 fF or more. Their new
# loads take a copy of the net's driver instead, placed with the new cells, whose inputs join
# the driver's input nets; those are copied in turn where they are listed too, three levels at
# most. A net driven by a register, clock gate, macro, tile or port keeps its new loads.
set clock_coupled {}
set channel [open $clock_coupled_file r]
gets $channel
while {[gets $channel line] >= 0} {
    dict set clock_coupled [lindex [split $line \t] 0] [lindex [split $line \t] 1]
}
close $channel
set driver_copies {}
proc quiet_source {net {depth 0}} {
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $::clock_coupled $name] || $depth >= 3} {
        return $net
    }
    if {[dict exists $::driver_copies $name]} {
        return [dict get $::driver_copies $name]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        puts "eco_change: $name couples to a clock by [dict get $::clock_coupled $name] fF and keeps its new loads: no gate drives it"
        return $net
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|TIE)} [$master getName]]} {
        puts "eco_change: $name couples to a clock by [dict get $::clock_coupled $name] fF and keeps its new loads: driven by [$master getName]"
        return $net
    }
    set block [ord::get_db_block]
    set copy_name eco_copy_[string trim [string map {\\ {} . _ \[ _ \] _ $ _} [$inst getName]] _]
    set copy [odb::dbInst_create $block $master $copy_name]
    set output [odb::dbNet_create $block ${copy_name}_[[$driver getMTerm] getName]]
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    touch $output
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input [quiet_source [$iterm getNet] [expr {$depth + 1}]]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input
        touch $input
    }
    dict set ::new_cells $copy_name $copy
    dict set ::driver_copies $name $output
    puts "eco_change: $name couples to a clock by [dict get $::clock_coupled $name] fF: its new loads take $copy_name, a copy of [$inst getName] ([$master getName])"
    return $output
}

# Connect the new cells' inputs
# Clock pins wait for the leaf choice below, scan inputs for the chains.
set clock_pins {}
foreach entry $pins {
    lassign $entry name pin source hints
    set inst [dict get $new_cells $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_change: [$inst getName] has no pin $pin"
    }
    if {[is_clock_pin $iterm]} {
        lappend clock_pins $iterm [source_net $source $hints]
        continue
    }
    set net [quiet_source [source_net $source $hints]]
    $iterm connect $net
    touch $net
}

# Drive the changed endpoints and outputs
# The nets that they leave may now drive nothing; they are swept once the global route is done.
set dead_candidates {}
foreach entry $endpoints {
    lassign $entry name pin source hints
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_change: endpoint $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    lappend dead_candidates [[$iterm getNet] getName]
    $iterm disconnect
    set net [quiet_source [source_net $source $hints]]
    $iterm connect $net
    touch $net
    puts "eco_change: $name/$pin now from $source"
}
foreach entry $outputs {
    lassign $entry port source hints
    set net [[$block findBTerm $port] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco_change: output $port has no output buffer"
    }
    set iterm [$driver findITerm A]
    touch [$iterm getNet]
    lappend dead_candidates [[$iterm getNet] getName]
    $iterm disconnect
    set new_net [quiet_source [source_net $source $hints]]
    $iterm connect $new_net
    touch $new_net
    puts "eco_change: output $port now from $source"
}

# Place each new cell where its pins pull it
# Cells next to base pins go first; the rest follow their placed neighbours.
proc pin_location {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    return [$inst getLocation]
}
set unplaced [dict values $new_cells]
for {set pass 0} {[llength $unplaced] && $pass < 20} {incr pass} {
    set still {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    set location [pin_location $other]
                    if {[llength $location]} {
                        lappend xs [lindex $location 0]
                        lappend ys [lindex $location 1]
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
            $inst setPlacementStatus PLACED
        } else {
            lappend still $inst
        }
    }
    set unplaced $still
}
if {[llength $unplaced]} {
    error "eco_change: [llength $unplaced] new cells have no placed neighbour"
}

# Choose a clock leaf for each new flop
# A flop takes a leaf net of its own clock's tree: the net of a buffer or gate that drives
# register clock pins at the end of the tree under the flop's clock source. Leaves that clock a
# register on a port path are never taken, since their arrivals set the port budgets, nor
# leaves whose worst clock pin already has over 60 ps of slew at SS (about 41 ps at the typical
# corner, where sign-off's bound is 60 and the flow's 54). The one nearest to where the flop's
# data pulls it is taken, and the flop is then placed among that leaf's registers.
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set feeds_registers 0
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[is_clock_pin $iterm] && [string match SDF* $master]} {
                set feeds_registers 1
            }
        }
        if {$feeds_registers} {
            lappend leaves $current
        }
    }
    return $leaves
}
proc net_slew_ss {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && $pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [mean $xs] [mean $ys]]
}
set leaf_nets {}
foreach {iterm source} $clock_pins {
    set inst [$iterm getInst]
    set leaves [tree_leaves $source]
    set best NULL
    set best_distance 1e18
    lassign [$inst getLocation] x y
    foreach leaf $leaves {
        if {[dict exists $port_clock_nets [$leaf getName]]} {
            continue
        }
        if {[net_slew_ss $leaf] > 60.0} {
            continue
        }
        lassign [net_centre $leaf] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco_change: no clock leaf for [$inst getName] among [llength $leaves] under [$source getName]"
    }
    $iterm connect $best
    touch $best
    dict set leaf_nets [$best getName] 1
    puts "eco_change: [$inst getName] clocked from leaf [$best getName], [format %.1f [expr {$best_distance / $units}]] um from where its data pulls it"

    # Place the flop among the leaf's registers
    # A flop pulled only by its data can land far from the one tree that may clock it (the
    # scaling units' flags drive logic by the core registers but take their unit's gated clock).
    lassign [net_centre $best] cx cy
    $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
}

set channel [open [file join $output_dir eco_clock_nets.txt] w]
puts $channel [join [dict keys $leaf_nets] \n]
close $channel

# Legalise the new cells alone
# Every base cell is locked, so the detailed placer only finds the new cells free sites.
set pulled {}
foreach inst [dict values $new_cells] {
    dict set pulled [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name]} {
        $inst setPlacementStatus [lindex [dict get $base_places $name] 1]
    }
}
set worst_move 0.0
foreach inst [dict values $new_cells] {
    lassign [dict get $pulled [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set move [expr {(abs($x - $x0) + abs($y - $y0)) / double($units)}]
    set worst_move [expr {max($worst_move, $move)}]
}
puts "eco_change: new cells placed, largest move [format %.1f $worst_move] um"
if {$worst_move > $max_displacement_um} {
    error "eco_change: a new cell moved [format %.1f $worst_move] um from its pins, over $max_displacement_um"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && [lindex [dict get $base_places $name] 0] ne [$inst getLocation]} {
        error "eco_change: base cell $name moved"
    }
}
check_placement -verbose

# Stitch the new flops into the core chains
# Each new flop goes in front of the nearest core-clock flop of chains 0 to 8, taking over the
# net into its scan input, and passes its own inverted output on. Scan enable comes from that
# flop's scan enable net.
set chain_of {}
set channel [open $base_chains r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain length clock first last
    if {$clock eq "core_clk"} {
        dict set chain_of $chain 1
    }
}
close $channel
set chain_members {}
set chain_orders {}
foreach chain [dict keys $chain_of] {
    set file [file join [file dirname $base_chains] scan_chain_$chain.tsv]
    set channel [open $file r]
    gets $channel
    set order {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] position name inverted
        dict set chain_members $name $chain
        lappend order [list $name $inverted]
    }
    close $channel
    dict set chain_orders $chain $order
}
set stitched {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_flops} {
            continue
        }
        if {![dict exists $chain_members [$inst getName]] || [$inst getName] in $stitched} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco_change: no chain flop near [$flop getName]"
    }
    set next_si [$best findITerm SI]
    set chain_net [$next_si getNet]
    $next_si disconnect
    [$flop findITerm SI] connect $chain_net
    $next_si connect [[$flop findITerm QN] getNet]
    set enable [[$best findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $chain_net
    touch $enable
    lappend stitched [$best getName]

    # Insert the flop in the chain's order
    # The new flop takes the polarity that its successor had, and every flop after it flips.
    set chain [dict get $chain_members [$best getName]]
    set order [dict get $chain_orders $chain]
    set position [lsearch -exact [lmap entry $order {lindex $entry 0}] [$best getName]]
    set listed [$flop getName]
    set changed [lrange $order 0 [expr {$position - 1}]]
    lappend changed [list $listed [lindex $order $position 1]]
    foreach entry [lrange $order $position end] {
        lappend changed [list [lindex $entry 0] [expr {1 - [lindex $entry 1]}]]
    }
    dict set chain_orders $chain $changed
    puts "eco_change: [$flop getName] stitched into chain $chain before [$best getName] (position $position)"
}

# Write the chain lists with the new flops
set summary_in [open $base_chains r]
set summary_out [open [file join $output_dir scan_chains.tsv] w]
puts $summary_out [gets $summary_in]
while {[gets $summary_in line] >= 0} {
    lassign [split $line \t] chain length clock first last
    set source [file join [file dirname $base_chains] scan_chain_$chain.tsv]
    set target [file join $output_dir scan_chain_$chain.tsv]
    if {[dict exists $chain_orders $chain]} {
        set order [dict get $chain_orders $chain]
        set channel [open $target w]
        puts $channel "position\tinstance\tinverted"
        set position 0
        foreach entry $order {
            puts $channel "$position\t[lindex $entry 0]\t[lindex $entry 1]"
            incr position
        }
        close $channel
        set line [join [list $chain [llength $order] $clock [lindex $order 0 0] [lindex $order end 0]] \t]
    } else {
        file copy -force $source $target
    }
    puts $summary_out $line
}
close $summary_in
close $summary_out

# Check the pin access of the new cells and their neighbours
# The router's pin access runs on the placed cells before any wire is taken up; a pin without
# an access point on a new cell or on a base cell within 5 um of one fails the stage here
# (flow/bfn_engine/eco_access.tcl; make eco-access-negative shows it failing).
source flow/bfn_engine/eco_access.tcl
set no_access [eco_check_access $block [dict values $new_cells] 5 eco_change]
if {$no_access} {
    error "eco_change: $no_access pins at the new cells have no access point"
}

# Take the wires off the nets whose pins changed, and route them
set destroyed 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_change: [dict size $touched_nets] nets with changed pins, wires taken off $destroyed"

# Route the changed nets globally
# The incremental global route ends by taking the wires off every net in the database, so the
# other nets' wires are detached from their nets across it and attached again after.
set detached {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        lappend detached $net $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $output_dir eco_congestion.rpt]
foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        error "eco_change: the global route gave [$net getName] wires of its own"
    }
    $wire attach $net
}
puts "eco_change: [expr {[llength $detached] / 2}] other nets' wires kept across the global route"

# Remove the logic that drives nothing now
# A net that has lost every load goes, with the cells that drive only it, and their input nets
# in turn, down to registers, macros, tie cells and ports. This comes after the incremental
# global route, which stops when a cell is removed under it (GRT-0703). Nets are found by name
# each time, since a removal can take a net that is still listed.
set removed_count 0
set kept_dead_cells {}
set removed_cells {}
set removed_nets {}
proc sweep_net {name {lost_load 0}} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        return
    }
    set drivers {}
    set dead [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            set dead 0
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[regexp {^(SDF|DFF|ICG|TIE|fakeram|bfn_tile)} [[$inst getMaster] getName]]} {
            set dead 0
        }
    }
    # A dead gate on a net beside a clock net stays, with its output unconnected, so that the
    # net keeps its load and its wires (the weight-store write-data net of the second run lost
    # a load here and was routed again).
    if {$dead} {
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [dict exists $::clock_coupled [string map {\\ {}} [$input getName]]]} {
                    puts "eco_change: kept [$inst getName] ([[$inst getMaster] getName]) unconnected at its output: its input net [$input getName] couples to a clock"
                    lappend ::kept_dead_cells [$inst getName]
                    set dead 0
                }
            }
        }
        if {!$dead} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            dict unset ::touched_nets $name
            lappend ::removed_nets $name
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
            return
        }
    }
    if {!$dead} {
        # A net that lost a load to the sweep keeps wires to the removed pin: it is routed again.
        if {$lost_load && ![dict exists $::touched_nets $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            touch $net
        }
        return
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        puts "eco_change: removed [$inst getName] ([[$inst getMaster] getName])"
        lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        incr ::removed_count
    }
    dict unset ::touched_nets $name
    lappend ::removed_nets $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep_net $input 1
    }
}
foreach name [lsort -unique $dead_candidates] {
    sweep_net $name
}
puts "eco_change: $removed_count base cells removed, [llength $kept_dead_cells] dead cells kept beside clock-coupled nets"

# Connect the new cells' supply pins
global_connect

# Write the patched layout for the route
# The changed nets are routed in a session of its own from this DEF (flow/bfn_engine/eco_route.tcl),
# since the router stops on a database that holds the base's access points once other nets are
# held. The nets to route are listed beside it.
set channel [open [file join $output_dir eco_touched.txt] w]
puts $channel [join [lsort [dict keys $touched_nets]] \n]
close $channel
write_def [file join $output_dir 14_patched.def]

# The DEF writer lists the supply pins first; the base lists them last (flow/bfn_engine/eco_def.tcl).
reorder_def_pins [file join $output_dir 14_patched.def] [lmap bterm [$block getBTerms] {$bterm getName}]
puts "eco_change: [dict size $touched_nets] nets to route, listed in [file join $output_dir eco_touched.txt]"

# List the cells added and removed
# The record of the change and its picture read these lists.
set channel [open [file join $output_dir eco_added.tsv] w]
puts $channel "instance\tcell\tx_um\ty_um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict values $new_cells]] {
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $channel
set channel [open [file join $output_dir eco_removed.tsv] w]
puts $channel "instance\tcell"
foreach entry [lsort -index 0 $removed_cells] {
    puts $channel [join $entry \t]
}
close $channel
set channel [open [file join $output_dir eco_removed_nets.txt] w]
puts $channel [join [lsort $removed_nets] \n]
close $channel
puts "eco_change: [dict size $new_cells] cells added, [llength $removed_cells] base cells removed with [llength $removed_nets] nets"

close_stage $output_db
