# Floorplan and scan check

# Targets of each level
# pins: port pattern, edge and layer, first match wins. order: buses whose bits must ascend
# toward the named direction along each edge that holds them. rows: tile instances that must lie
# along a core edge in an orientation. srams: SRAM pattern and orientation, matched against the
# instance name without the netlist's escapes. chains: scan ports, the one clock of the chain's
# flops and the tile that it passes, if any. The core chains' lengths, each tile counted by its
# own chain, may differ by max_chain_spread_pct of the longest.
set targets {
    bfn_tile {
        max_utilisation_pct 58.0
        top_layer M6
        supply_layers {M6}
        flow_scripts flow/bfn_tile
        pins {
            psum_in*  west  M4
            psum_out* east  M4
            *         south M5
        }
        order {
            psum_in   north
            psum_out  north
            beam_in   east
            weight_in east
        }
        rows {}
        srams {}
        max_channel_um 0
        sram_channel_um 0
        chains { {scan_in scan_out core_clk} }
        tile_chain {}
        max_chain_spread_pct 100.0
    }
    bfn_engine {
        max_utilisation_pct 75.0
        max_free_area_use_pct 30.0
        top_layer M7
        supply_layers {M8 M9}
        flow_scripts flow/bfn_engine
        pins {
            beam_*    west  M4
            core_clk  west  M4
            core_rst_n west M4
            test_mode west  M4
            scan_en   west  M4
            {scan_in\[9\]} north M5
            {scan_out\[9\]} north M5
            scan_*    west  M4
            feed_*    east  M4
            ahb_*     north M5
            fabric_*  north M5
        }
        order {
            beam_tdata  north
            scan_in     north
            scan_out    north
            ahb_htrans  east
            ahb_hsize   east
            ahb_haddr   east
            ahb_hwdata  east
            ahb_hrdata  east
            feed_tdata  south
            feed_tvalid south
            feed_tlast  south
            feed_tready south
        }
        rows {
            u_tile_r0_c* north R0
            u_tile_r1_c* south MX
        }
        srams {
            {u_corner_in.page_macros\[0\].*} MY
            {u_corner_in.page_macros\[1\].*} R0
            {u_weight_store.page_macros\[0\].row_macros\[0\].*} R180
            {u_weight_store.page_macros\[1\].row_macros\[0\].*} MX
            {u_weight_store.page_macros\[0\].row_macros\[1\].*} MY
            {u_weight_store.page_macros\[1\].row_macros\[1\].*} R0
            u_corner_out.* MY
        }
        max_channel_um 12.0
        sram_channel_um 10.0
        chains {
            {scan_in[0] scan_out[0] core_clk u_tile_r0_c0} {scan_in[1] scan_out[1] core_clk u_tile_r0_c1}
            {scan_in[2] scan_out[2] core_clk u_tile_r0_c2} {scan_in[3] scan_out[3] core_clk u_tile_r0_c3}
            {scan_in[4] scan_out[4] core_clk u_tile_r1_c0} {scan_in[5] scan_out[5] core_clk u_tile_r1_c1}
            {scan_in[6] scan_out[6] core_clk u_tile_r1_c2} {scan_in[7] scan_out[7] core_clk u_tile_r1_c3}
            {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] fabric_clk}
        }
        tile_chain build/bfn_tile/scan_chain.tsv
        max_chain_spread_pct 2.0
    }
}

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
if {![dict exists $targets $level]} {
    puts "check: no targets for level '$level'"
    exit 1
}
if {![file exists $db_file]} {
    puts "check: no database $db_file"
    exit 1
}
set target [dict get $targets $level]
set problems 0

proc problem {text} {
    puts "check: FAIL $text"
    incr ::problems
}

read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::units}]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
puts "check: $level, [file tail $db_file]"

# Utilisation
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} {
            problem "[$inst getName] is not placed"
        }
    }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: utilisation %.1f %% (at most %.1f)" $utilisation [dict get $target max_utilisation_pct]]
if {$utilisation > [dict get $target max_utilisation_pct]} {
    problem "utilisation"
}
if {[dict exists $target max_free_area_use_pct]} {
    set free_use [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    puts [format "check: cells use %.1f %% of the area outside the macros (at most %.1f)" $free_use [dict get $target max_free_area_use_pct]]
    if {$free_use > [dict get $target max_free_area_use_pct]} {
        problem "free area use"
    }
}

# Keep-outs
# No cell within 1.08 um of a macro, no macro outside the core or over another, every SRAM's pin
# edge with its channel clear of other macros, and no channel between tiles in a row wider than
# the limit.
set halo [expr {round(1.08 * $units)}]
set near 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr near
            if {$near <= 5} {
                problem "[$inst getName] lies within 1.08 um of [$macro getName]"
            }
        }
    }
}
if {$near > 5} {
    problem "[expr {$near - 5}] more cells lie within 1.08 um of a macro"
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        problem "[$macro getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            problem "[$macro getName] overlaps [$other getName]"
        }
    }
}
set sram_channel [expr {round([dict get $target sram_channel_um] * $units)}]
foreach macro $macros {
    set master [$macro getMaster]
    if {[$master getName] eq "bfn_tile"} {
        continue
    }
    set pin_box [[$macro findITerm clk] getBBox]
    set box [$macro getBBox]
    set pins_west [expr {[$pin_box xMin] == [$box xMin]}]
    if {$pins_west} {
        set channel [list [expr {[$box xMin] - $sram_channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $sram_channel}] [$box yMax]]
    }
    lassign $channel left bottom right top
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && $left < [$other_box xMax] && [$other_box xMin] < $right
                && $bottom < [$other_box yMax] && [$other_box yMin] < $top} {
            problem "[$macro getName] has [$other getName] in its pin channel"
        }
    }
}
foreach {pattern edge orientation} [dict get $target rows] {
    set row {}
    foreach macro $macros {
        if {[string match $pattern [$macro getName]]} {
            lappend row [list [[$macro getBBox] xMin] $macro]
        }
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $row] {
        set box [[lindex $entry 1] getBBox]
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [$previous xMax]}]]
            if {$channel > [dict get $target max_channel_um]} {
                problem [format "%.3f um channel west of %s" $channel [[lindex $entry 1] getName]]
            }
        }
        set previous $box
    }
}

# Macro orientation
foreach {pattern edge orientation} [dict get $target rows] {
    foreach macro $macros {
        if {![string match $pattern [$macro getName]]} {
            continue
        }
        if {[$macro getOrient] ne $orientation} {
            problem "[$macro getName] is [$macro getOrient], not $orientation"
        }
        set box [$macro getBBox]
        set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {[um $gap] > 0.27} {
            problem "[$macro getName] stands [um $gap] um off the $edge core edge"
        }
    }
}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "bfn_tile"} {
        continue
    }
    set found 0
    foreach {pattern orientation} [dict get $target srams] {
        if {[string match $pattern [plain [$macro getName]]]} {
            set found 1
            if {[$macro getOrient] ne $orientation} {
                problem "[plain [$macro getName]] is [$macro getOrient], not $orientation"
            }
            break
        }
    }
    if {!$found} {
        problem "[plain [$macro getName]] has no target orientation"
    }
}

# Name the edge that a pin touches
proc pin_side {pin_box} {
    if {[$pin_box xMin] == [$::die xMin]} {
        return west
    } elseif {[$pin_box xMax] == [$::die xMax]} {
        return east
    } elseif {[$pin_box yMax] == [$::die yMax]} {
        return north
    } elseif {[$pin_box yMin] == [$::die yMin]} {
        return south
    }
    return inside
}

# Pin sides and layers
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        problem "$name has no pin"
        continue
    }
    set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set side [pin_side $pin_box]
    foreach {pattern edge edge_layer} [dict get $target pins] {
        if {[string match $pattern $name]} {
            if {$side ne $edge || $layer ne $edge_layer} {
                problem "$name is on the $side edge on $layer, not the $edge edge on $edge_layer"
            }
            break
        }
    }
}
if {$level eq "bfn_tile"} {
    foreach bterm [$block getBTerms] {
        if {[regexp {^psum_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            set west [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set east [lindex [[lindex [[$block findBTerm "psum_out\[$bit\]"] getBPins] 0] getBoxes] 0]
            if {[$west yMin] != [$east yMin]} {
                problem "psum_in\[$bit\] and psum_out\[$bit\] are not at one height"
            }
        }
    }
}

# Pin order
# Bit k + 1 of a bus must lie beyond bit k in the bus's direction, on every edge that holds bits
# of it, as the pin stage placed them.
set ordered 0
foreach {bus toward} [dict get $target order] {
    set by_side {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^${bus}\\\[(\\d+)\\\]$" [$bterm getName] -> bit] || ![llength [$bterm getBPins]]} {
            continue
        }
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set along [expr {$toward in {north south} ? [$pin_box yMin] + [$pin_box yMax] : [$pin_box xMin] + [$pin_box xMax]}]
        dict lappend by_side [pin_side $pin_box] [list $bit $along]
    }
    if {![dict size $by_side]} {
        problem "no port $bus\[*\] to hold in order"
        continue
    }
    dict for {side bits} $by_side {
        set previous {}
        foreach entry [lsort -integer -index 0 $bits] {
            lassign $entry bit along
            if {[llength $previous]} {
                lassign $previous previous_bit previous_along
                set beyond [expr {$toward in {north east} ? $along > $previous_along : $along < $previous_along}]
                if {!$beyond} {
                    problem "$bus\[$bit\] is not $toward of $bus\[$previous_bit\] on the $side edge"
                }
            }
            set previous $entry
        }
        incr ordered [llength $bits]
    }
}
puts "check: $ordered bus pins held in bit order"

# Routing layers
# The flow's scripts must route signals up to the top layer and no higher, no signal pin or wire
# may lie above it, and the supply straps must reach the supply layers.
set top_layer [dict get $target top_layer]
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set settings 0
foreach script [glob [dict get $target flow_scripts]/*.tcl] {
    set channel [open $script r]
    set text [read $channel]
    close $channel
    foreach {match upper} [regexp -all -inline {set_routing_layers -signal M\d+-(M\d+)} $text] {
        incr settings
        if {$upper ne $top_layer} {
            problem "[file tail $script] routes signals up to $upper"
        }
    }
}
if {!$settings} {
    problem "no set_routing_layers in [dict get $target flow_scripts]"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
                    problem "[$net getName] is routed on [[$shape getTechLayer] getName]"
                    break
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_number} {
                problem "[$bterm getName] has a pin on [$layer getName]"
            }
        }
    }
}
foreach layer [dict get $target supply_layers] {
    set found 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                    set found 1
                    break
                }
            }
        }
    }
    if {!$found} {
        problem "no supply strap on $layer"
    }
}

# Scan chains
# Each chain is traced from its scan_in port through buffers and inverters, scan flops (SI to
# QN) and the tiles (scan_in to scan_out) to its scan_out port. A chain holds flops of one clock
# alone, does not end on a synchronizer's first stage, and every scan flop is on one chain.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob [[$driver getMaster] getName] {
            ICG* { set net [[$driver findITerm CLK] getNet] }
            BUF* - INV* - CKINV* { set net [[$driver findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Next steps of a chain from a net: SI pins, tile scan_in pins and the scan_out port, through
# buffers and inverters
proc chain_steps {net scan_out} {
    set steps {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                lappend steps [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend steps [list flop $inst]
            } elseif {$master eq "bfn_tile" && $pin eq "scan_in"} {
                lappend steps [list tile $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $steps
}

set tile_length 0
if {[dict get $target tile_chain] ne ""} {
    if {![file exists [dict get $target tile_chain]]} {
        problem "no tile chain list [dict get $target tile_chain]"
    } else {
        set channel [open [dict get $target tile_chain] r]
        set tile_length [expr {[llength [split [string trim [read $channel]] \n]] - 1}]
        close $channel
    }
}
set on_chain {}
set chain_count 0
set core_lengths {}
foreach chain [dict get $target chains] {
    lassign $chain scan_in scan_out clock through
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL"} {
        problem "no port $scan_in"
        continue
    }
    set net [$port getNet]
    set flops {}
    set tiles {}
    set ended 0
    while {!$ended} {
        set steps [chain_steps $net $scan_out]
        if {[llength $steps] != 1} {
            problem "$scan_in: [llength $steps] ways on from [$net getName]"
            break
        }
        lassign [lindex $steps 0] kind object
        switch $kind {
            port { set ended 1 }
            tile {
                lappend tiles [$object getName]
                set net [[$object findITerm scan_out] getNet]
            }
            flop {
                if {[dict exists $on_chain [$object getId]]} {
                    problem "$scan_in: [$object getName] is on a chain twice"
                    break
                }
                dict set on_chain [$object getId] $scan_in
                lappend flops $object
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    if {!$ended} {
        continue
    }
    incr chain_count
    if {$tiles ne $through} {
        problem "$scan_in runs through {$tiles}, not {$through}"
    }
    set clocks {}
    foreach flop $flops {
        dict set clocks [clock_source $flop] 1
    }
    if {[llength $flops] && [dict keys $clocks] ne [list $clock]} {
        problem "$scan_in holds flops of [dict keys $clocks], not $clock alone"
    }
    if {[llength $flops] && [string match *.meta_q* [[lindex $flops end] getName]]} {
        problem "$scan_in ends on the first stage [[lindex $flops end] getName]"
    }
    set length [expr {[llength $flops] + [llength $tiles] * $tile_length}]
    if {$clock eq "core_clk"} {
        lappend core_lengths $length
    }
    puts "check: $scan_in to $scan_out, $length flops of $clock[expr {[llength $tiles] ? " through $tiles" : ""}]"
}
if {[llength $core_lengths] > 1} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$core_lengths]) / $longest}]
    puts [format "check: core chains differ by %.1f %% of the longest (at most %.1f)" $spread [dict get $target max_chain_spread_pct]]
    if {$spread > [dict get $target max_chain_spread_pct]} {
        problem "core chains are not balanced"
    }
}
set off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getId]]} {
        lappend off_chain [$inst getName]
    } elseif {[string match DFF* $master]} {
        problem "[$inst getName] is not a scan flop"
    }
}
if {[llength $off_chain]} {
    problem "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 2]"
}

# Verdict
if {$problems} {
    puts "FLOORPLAN FAIL: $problems problems in $level"
    exit 1
}
puts "FLOORPLAN PASS: $level, $chain_count chains"
