# Engine clock tree and repair

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
engine_open_corners build/bfn_engine/8_chains.odb constraints/bfn_engine.func.sdc
release_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, nearly three times M5's 19, which the tree runs on.
set_wire_rc -clock -layer M5

# Place each clock gate among its registers
# Global placement left some gates over 100 um from their registers, where an ICGx1 then drives
# a long wire at the head of its branch (up to 160 ps at the slow corner). Each gate moves to
# the centre of the pins that it clocks, and its enable wire grows instead, which has the room.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$loads} {
        $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
        incr gates
    }
}
detailed_placement
puts "clocks: $gates clock gates placed among their registers"

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own. They are joined to the register
# tree once it is built.
set srams [sram_instances]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# Build the trees of core_clk and fabric_clk
# The tree builder takes the tiles' insertion delay from their slow views and balances them, the
# clock gates and the free registers against each other. BUFx16f drives the levels of the tree,
# which span up to 220 um from its root in the middle of the spine, and BUFx4 to BUFx12f the
# clusters. The tree builder sizes the clusters for the kit's own slew limit, not for sign-off's
# 60 ps at the typical corner, so the slow leaves are strengthened after it (below). The tiles
# and clock gates are clustered 20 to a buffer within 80 um, which took two levels off their
# tree and 50 ps off the latest register at the slow corner. No dummy loads are added, since
# every cell must serve the function.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -tree_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -macro_clustering_size 20 \
    -macro_clustering_max_diameter 80 \
    -dont_use_dummy_load \
    -repair_clock_nets
report_cts

# Take the buffers out from under the small clock gates
# The tree builder gives every gated net a root and a level of its own, so that each of the 384
# gates of the channel registers, which clock four or five registers, drove three BUFx16f: 1,152
# clock buffers, most of them in the 20 um channels between the weight store's SRAMs, which
# they filled, and where the first detailed route left most of its violations. A gate that
# clocks eight registers or fewer now drives them itself; the early groups that this leaves are
# padded with the others below. The gate's net also loses the double-spacing rule that the tree
# builder gave it as the root of its tree: as a leaf net among the channel's registers it took
# part in 440 of the 1,167 violations there after the second detailed route's second iteration.
proc gated_tree {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set out [expr {[string match BUF* [[$inst getMaster] getName]] ? [[$inst findITerm Y] getNet] : "NULL"}]
        if {$out ne "NULL"} {
            lassign [gated_tree $out] below_buffers below_sinks
            lappend buffers $inst {*}$below_buffers
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks $iterm
        }
    }
    return [list $buffers $sinks]
}
set collapsed_gates 0
set collapsed_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    lassign [gated_tree $gated] buffers sinks
    if {![llength $buffers] || [llength $sinks] > 8} {
        continue
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated
    }
    $gated setNonDefaultRule NULL
    foreach buffer $buffers {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
    incr collapsed_gates
    incr collapsed_buffers [llength $buffers]
}
puts "clocks: $collapsed_buffers clock buffers taken out from under $collapsed_gates small clock gates"

# Legalise the clock buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Strengthen the drivers of slow register clock pins
# Sign-off bounds the slew at every register clock pin at 60 ps at the typical corner. On the
# first routed engine the small gates above, which drive their four to eight registers alone,
# gave up to 133 ps there as ICGx1 (RVT), and some of the tree builder's BUFx8 leaves up to 95
# ps. Each cell that drives register clock pins over 60 ps at the slow corner (on the same pins
# the typical corner measured 0.63 to 0.69 of the slow one) takes the next larger size of its
# family until they meet it. This runs before the gated groups are brought to the mean, so
# that the balancing below sees the final drivers and their delays.
set clock_driver_families {
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}
proc strengthen_clock_drivers {bound} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $bound} {
            continue
        }
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                dict set drivers [get_full_name [get_cells -of_objects $other]] 1
            }
        }
    }
    set resized 0
    set left 0
    foreach name [dict keys $drivers] {
        set cell [get_cells $name]
        set family {}
        foreach candidate $::clock_driver_families {
            if {[lindex $candidate 0] eq [get_property $cell ref_name]} {
                set family $candidate
            }
        }
        if {![llength $family]} {
            puts "clocks: no larger size for $name ([get_property $cell ref_name])"
            incr left
            continue
        }
        set out [get_pins -of_objects $cell -filter "direction==output"]
        set sinks {}
        foreach other [get_pins -of_objects [get_nets -of_objects $out]] {
            if {[get_property $other direction] eq "input"} {
                lappend sinks $other
            }
        }
        foreach master [lrange $family 1 end] {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            set worst 0.0
            foreach sink $sinks {
                set worst [expr {max($worst, [get_property $sink slew_max])}]
            }
            if {$worst <= $bound} {
                break
            }
        }
        if {$worst > $bound} {
            incr left
        }
        incr resized
    }
    return [list $resized $left]
}
lassign [strengthen_clock_drivers 60.0] resized left
detailed_placement
estimate_parasitics -placement
puts "clocks: $resized clock drivers resized for register pin slew, $left still over 60 ps at the slow corner"

# Put a BUFx2 in front of a pin, beside it
proc delay_pin {iterm name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Undo delay_pin
proc remove_delay {buffer} {
    set out [[$buffer findITerm Y] getNet]
    set net [[$buffer findITerm A] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set load $iterm
        }
    }
    $load disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    $load connect $net
}

# Arrival of core_clk at every top register at the slow corner, and their mean
proc register_arrivals {} {
    set arrivals {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set arrivals [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $scenes ss]]
    }
    return $arrivals
}

# Clock gate ahead of a register, or NULL for a free register
proc register_gate {inst} {
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set head [$driver getInst]
        if {[string match ICG* [[$head getMaster] getName]]} {
            return $head
        }
        set iterm [$head findITerm A]
    }
    return NULL
}

# Bring the early gated groups up to the mean
# The tree builder balances the gates and the free registers only coarsely: the registers of the
# large gated groups (the corner turn's sample clock, the beam lanes) arrive up to 100 ps before
# the mean at the slow corner, and every step from them to a later register needs hold buffers.
# Each gate whose registers arrive on average more than 15 ps early gets BUFx2 stages in front of
# its clock pin, one for every 18 ps. Late groups stay as they are, so the latest arrival and the
# insertion delay do not grow.
set arrivals [register_arrivals]
set target [mean [dict values $arrivals]]
set groups {}
dict for {inst arrival} $arrivals {
    set gate [register_gate $inst]
    if {$gate ne "NULL"} {
        dict lappend groups $gate $arrival
    }
}
set padding 0
set padded 0
dict for {gate values} $groups {
    set stages [expr {int(($target - [mean $values] - 5.0) / 18.0)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr padding
        delay_pin [$gate findITerm CLK] clock_pad_$padding
    }
    if {$stages > 0} {
        incr padded
    }
}
detailed_placement
estimate_parasitics -placement
set values [dict values [register_arrivals]]
puts [format "clocks: %d stages in front of %d clock gates, registers %.1f to %.1f ps, mean %.1f ps at the slow corner (mean %.1f before)" \
    $padding $padded [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $target]

# Clock arrival at each tile pin at the slow corner
proc tile_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "bfn_tile"} {
            dict set arrivals $inst [dict get [clock_arrival_at [$inst getName]/core_clk] ss]
        }
    }
    return $arrivals
}

# Bring each tile's registers to the top's mean
# A tile's registers take the clock one insertion delay, from its slow view, after its pin. One
# stage goes in front of each early tile pin first, to measure what a stage adds there, and the
# rest follow together. Each timing update takes about 20 s here, so the stages are not tried
# one at a time.
set register_mean [mean [dict values [register_arrivals]]]
set insertion [tile_insertion_delay ss]
set early {}
dict for {tile arrival} [tile_arrivals] {
    if {$register_mean - $arrival - $insertion >= 5.0} {
        dict set early $tile $arrival
        delay_pin [$tile findITerm core_clk] [$tile getName]_clock_delay_1
    }
}
estimate_parasitics -placement
set measured [tile_arrivals]
dict for {tile arrival} $early {
    set stage [expr {[dict get $measured $tile] - $arrival}]
    set rest [expr {$register_mean - [dict get $measured $tile] - $insertion}]
    set stages [expr {min(11, max(0, round($rest / $stage)))}]
    for {set count 2} {$count < $stages + 2} {incr count} {
        delay_pin [$tile findITerm core_clk] [$tile getName]_clock_delay_$count
    }
    puts [format "clocks: %s takes %d stages of %.1f ps" [$tile getName] [expr {$stages + 1}] $stage]
}
detailed_placement
estimate_parasitics -placement
puts "clocks: tile registers [join [lmap {tile arrival} [tile_arrivals] {format %+.1f [expr {$arrival + $insertion - $register_mean}]}] {, }] ps from the top's mean at the slow corner"

# Collect the register tree's buffered nets
# Only nets behind the tree's own buffers are taken: a gated net would tie a new load to its
# gate's registers, and the BUFx2 delay stages in front of gates and tiles may still move.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* $master] && ![string match BUFx2_* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend tree_nets [list $out $inst]
                lappend pending $out
            }
        }
    }
}
puts "clocks: [llength $tree_nets] buffered nets in the register tree"

# Arrival at each tree net's driver at both corners
set tree_arrivals {}
foreach entry $tree_nets {
    lassign $entry candidate driver
    set arrival [clock_arrival_at [$driver getName]/Y]
    if {[dict size $arrival]} {
        dict set tree_arrivals $candidate $arrival
    }
}

# Pin places of each tree net, driver included
set tree_pins {}
foreach entry $tree_nets {
    set net [lindex $entry 0]
    dict set tree_pins $net [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
}

# Tree net with a pin within reach whose arrival, plus a group's own delay below it, lies
# nearest the targets at both corners; the score is the larger of the two errors
proc best_tree_net {x y reach offsets targets} {
    set choice ""
    set choice_error 1e9
    foreach entry $::tree_nets {
        set candidate [lindex $entry 0]
        if {![dict exists $::tree_arrivals $candidate]} {
            continue
        }
        set near 0
        foreach place [dict get $::tree_pins $candidate] {
            lassign $place pin_x pin_y
            if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set error 0.0
        foreach scene {ss ff} {
            set arrival [expr {[dict get $::tree_arrivals $candidate $scene] + [dict get $offsets $scene]}]
            set error [expr {max($error, abs($arrival - [dict get $targets $scene]))}]
        }
        if {$error < $choice_error} {
            set choice $candidate
            set choice_error $error
        }
    }
    return [list $choice $choice_error]
}

# Arrival of core_clk at every top register at both corners, by scene
proc register_scene_arrivals {} {
    set arrivals {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set arrivals [sta::sta_to_db_inst [$pin instance]] \
            [dict map {scene seconds} $scenes {sta::time_sta_ui $seconds}]
    }
    return $arrivals
}

# Mean arrival of a group of registers at both corners
proc group_arrival {arrivals insts} {
    set found {}
    foreach scene {ss ff} {
        dict set found $scene [mean [lmap inst $insts {dict get $arrivals $inst $scene}]]
    }
    return $found
}

# Take a buffer out that no longer drives anything, and the ones above it that then drive
# nothing either
proc remove_unloaded_buffer {net} {
    set removed {}
    while {$net ne "NULL" && [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        lappend removed $net
        odb::dbNet_destroy $net
        set net $above
    }
    return $removed
}

# Bring the port registers near the mean at both corners
# The port budgets count from the mean clock arrival, and a port register away from it loses
# the difference at one corner or the other. On the first routed engine the feed ports' ungated
# registers, which take feed_tready, arrived 26 to 42 ps after the mean at both corners and
# missed hold at the fast corner, while their gated output registers arrived 44 ps early at
# the slow corner; joining leaf nets nearby could not help, since every leaf at the east edge
# arrives late. Each group of port registers now takes its clock from the register tree's net
# with a pin within 60 um whose arrival, plus the group's own delay below it, lies nearest 5 ps
# before the mean at both corners: a clock gate whose registers are mostly port registers is
# joined there with its delay stages, and ungated port registers within a 20 um square (16 at
# most) get a BUFx4 (BUFx8 for more than eight) of their own at their centre. The first choice
# takes the group's present delay below its join, or 20 ps at SS and 10 at FF for a new buffer,
# and is made only where it promises to bring the group at least 5 ps nearer at the worse
# corner; a second choice uses what the group then measured, and a join that has not brought
# its group nearer is undone.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|scan_en)$}]
set port_insts {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    lappend port_insts [sta::sta_to_db_inst $cell]
}
set port_insts [lsort -unique $port_insts]
set arrivals [register_scene_arrivals]
set means {}
set targets {}
foreach scene {ss ff} {
    dict set means $scene [mean [lmap value [dict values $arrivals] {dict get $value $scene}]]
    dict set targets $scene [expr {[dict get $means $scene] - 5.0}]
}

# Group the port registers by their clock gate, or by place for ungated ones
set gate_sizes {}
dict for {inst arrival} $arrivals {
    set gate [register_gate $inst]
    if {$gate ne "NULL"} {
        dict incr gate_sizes $gate
    }
}
set port_groups {}
foreach inst $port_insts {
    if {![dict exists $arrivals $inst]} {
        continue
    }
    set gate [register_gate $inst]
    if {$gate ne "NULL"} {
        dict lappend port_groups [list gate $gate] $inst
    } else {
        lassign [$inst getLocation] x y
        dict lappend port_groups [list free [expr {$x / (20 * $units)}] [expr {$y / (20 * $units)}]] $inst
    }
}

# A buffer of its own clocks at most 16 registers
set split_groups {}
dict for {key insts} $port_groups {
    if {[lindex $key 0] eq "free" && [llength $insts] > 16} {
        set sorted [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
        }}} $insts]
        for {set first 0} {$first < [llength $sorted]} {incr first 16} {
            dict set split_groups [concat $key $first] [lrange $sorted $first [expr {$first + 15}]]
        }
    } else {
        dict set split_groups $key $insts
    }
}
set port_groups $split_groups

# Score of a group: its larger distance from the targets
proc group_error {arrival} {
    return [expr {max(abs([dict get $arrival ss] - [dict get $::targets ss]), abs([dict get $arrival ff] - [dict get $::targets ff]))}]
}

set port_reach [expr {60 * $units}]
set port_joins {}
set port_buffers 0
set skipped_gates 0
set kept_groups 0
dict for {key insts} $port_groups {
    set before [group_arrival $arrivals $insts]
    set before_error [group_error $before]
    if {$before_error <= 10.0} {
        continue
    }
    if {[lindex $key 0] eq "gate"} {
        # The head of the gate's clock input: its first delay stage, or the gate itself
        set gate [lindex $key 1]
        if {2 * [llength $insts] < [dict get $gate_sizes $gate]} {
            incr skipped_gates
            continue
        }
        set head [$gate findITerm CLK]
        while 1 {
            set driver [[$head getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
                break
            }
            set head [[$driver getInst] findITerm A]
        }
        set at_head [clock_arrival_at [[$head getInst] getName]/[[$head getMTerm] getName]]
        set offsets [dict map {scene value} $before {expr {$value - [dict get $at_head $scene]}}]
        lassign [$gate getLocation] x y
        lassign [best_tree_net $x $y $port_reach $offsets $targets] choice error
        if {$choice eq "" || $error > $before_error - 5.0} {
            incr kept_groups
            continue
        }
        set original [$head getNet]
        $head disconnect
        $head connect $choice
        dict set port_joins $key [list gate $head $x $y $insts $choice $before_error $original]
    } else {
        # A buffer of the group's own at its centre; its delay taken as 20 ps at SS, 10 at FF
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            set sum_x [expr {$sum_x + $inst_x}]
            set sum_y [expr {$sum_y + $inst_y}]
        }
        set x [expr {round($sum_x / [llength $insts])}]
        set y [expr {round($sum_y / [llength $insts])}]
        lassign [best_tree_net $x $y $port_reach {ss 20.0 ff 10.0} $targets] choice error
        if {$choice eq "" || $error > $before_error - 5.0} {
            incr kept_groups
            continue
        }
        incr port_buffers
        set name port_clock_$port_buffers
        set master [expr {[llength $insts] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set original {}
        foreach inst $insts {
            set clock_pin [$inst findITerm CLK]
            lappend original $clock_pin [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $out
        }
        set head [$buffer findITerm A]
        $head connect $choice
        dict set port_joins $key [list free $head $x $y $insts $choice $before_error $original]
    }
}
estimate_parasitics -placement

# Correct each join by what its group measured
set arrivals [register_scene_arrivals]
set rejoined 0
dict for {key join} $port_joins {
    lassign $join kind head x y insts choice before_error original
    set measured [group_arrival $arrivals $insts]
    set offsets [dict map {scene value} $measured {expr {$value - [dict get $tree_arrivals $choice $scene]}}]
    lassign [best_tree_net $x $y $port_reach $offsets $targets] better error
    if {$better ne "" && $better ne $choice && $error < [group_error $measured] - 2.0} {
        $head disconnect
        $head connect $better
        incr rejoined
    }
}
estimate_parasitics -placement

# Undo a join that did not bring its group nearer, then take out the tree buffers that the
# joins left without a load
set arrivals [register_scene_arrivals]
set undone 0
set emptied {}
dict for {key join} $port_joins {
    lassign $join kind head x y insts choice before_error original
    if {[group_error [group_arrival $arrivals $insts]] < $before_error - 2.0} {
        if {$kind eq "gate"} {
            dict set emptied $original 1
        } else {
            foreach {clock_pin net} $original {
                dict set emptied $net 1
            }
        }
        continue
    }
    incr undone
    if {$kind eq "gate"} {
        $head disconnect
        $head connect $original
    } else {
        set buffer [$head getInst]
        set out [[$buffer findITerm Y] getNet]
        foreach {clock_pin net} $original {
            $clock_pin disconnect
            $clock_pin connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
    dict unset port_joins $key
}
set removed {}
foreach net [dict keys $emptied] {
    if {$net ni $removed} {
        lappend removed {*}[remove_unloaded_buffer $net]
    }
}
set tree_nets [lmap entry $tree_nets {if {[lindex $entry 0] in $removed} continue; set entry}]
foreach net $removed {
    dict unset tree_arrivals $net
}
estimate_parasitics -placement
set arrivals [register_scene_arrivals]
set spreads {ss 0.0 ff 0.0}
set far {}
foreach inst $port_insts {
    if {![dict exists $arrivals $inst]} {
        continue
    }
    set offsets {}
    foreach scene {ss ff} {
        set offset [expr {[dict get $arrivals $inst $scene] - [dict get $means $scene]}]
        dict set spreads $scene [expr {max([dict get $spreads $scene], abs($offset))}]
        lappend offsets [format "%+.1f" $offset]
    }
    if {max(abs([lindex $offsets 0]), abs([lindex $offsets 1])) > 25.0} {
        lappend far "[$inst getName] [join $offsets { and }] ps"
    }
}
puts [format "clocks: %d port register groups joined to the tree (%d new buffers, %d rejoined, %d undone), %d left where no net within reach was nearer, %d gates left with their other registers, %d tree buffers without a load taken out" \
    [dict size $port_joins] $port_buffers $rejoined $undone $kept_groups $skipped_gates [llength $removed]]
puts [format "clocks: port registers within %.1f ps of the mean at the slow corner and %.1f ps at the fast corner" [dict get $spreads ss] [dict get $spreads ff]]
foreach entry [lrange $far 0 59] {
    puts "clocks: port register $entry at SS and FF"
}

# Join each SRAM to the register tree about 30 ps ahead of its input registers
# Each SRAM gets a BUFx4 of its own at its clock pin, fed from the tree net within 60 um whose
# arrival at the fast corner, plus the buffer and its wire, is nearest the target. The first
# choice takes 15 ps for the buffer and wire; a second one uses what each SRAM then measured.
set lead 30.0
set reach [expr {60 * $units}]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set driver_arrivals [dict map {candidate arrival} $tree_arrivals {dict get $arrival ff}]

# Pick the tree net nearest a target arrival within reach of a pin
proc nearest_tree_net {pin_x pin_y target offset} {
    set choice ""
    set choice_error 1e9
    foreach entry $::tree_nets {
        lassign $entry candidate driver
        lassign [$driver getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $::reach || ![dict exists $::driver_arrivals $candidate]} {
            continue
        }
        set error [expr {abs([dict get $::driver_arrivals $candidate] + $offset - $target)}]
        if {$error < $choice_error} {
            set choice $candidate
            set choice_error $error
        }
    }
    if {$choice eq ""} {
        error "clocks: no register tree net within reach of $pin_x $pin_y"
    }
    return $choice
}

set joins {}
foreach sram $srams {
    set arrivals {}
    foreach register [sram_input_registers $sram] {
        set pin [sta::find_pin $register/CLK]
        if {$pin ne "" && [dict exists $latencies $pin]} {
            lappend arrivals [sta::time_sta_ui [dict get $latencies $pin ff]]
        }
    }
    if {![llength $arrivals]} {
        error "clocks: no clocked register drives [$sram getName]"
    }
    set target [expr {[mean $arrivals] - $lead}]

    # Place the SRAM's buffer beside its clock pin
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set name [string map {\\ {} . _ [ _ ] {}} [$sram getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set box [$sram getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -2 : 1}]
    $buffer setLocation [expr {$pin_x + $side * $units}] $pin_y
    $buffer setPlacementStatus PLACED
    set choice [nearest_tree_net $pin_x $pin_y $target 15.0]
    [$buffer findITerm A] connect $choice
    dict set joins $sram [list $buffer $target $pin_x $pin_y $choice]
}
estimate_parasitics -placement

# Correct each join by what its SRAM measured
dict for {sram join} $joins {
    lassign $join buffer target pin_x pin_y choice
    set measured [dict get [clock_arrival_at [$sram getName]/clk] ff]
    if {abs($measured - $target) > 5.0} {
        set offset [expr {$measured - [dict get $driver_arrivals $choice]}]
        set better [nearest_tree_net $pin_x $pin_y $target $offset]
        if {$better ne $choice} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $better
        }
    }
}
estimate_parasitics -placement
dict for {sram join} $joins {
    set target [lindex $join 1]
    set measured [dict get [clock_arrival_at [$sram getName]/clk] ff]
    puts [format "clocks: %s joined at %.1f ps, %+.1f ps from its target at the fast corner" [$sram getName] $measured [expr {$measured - $target}]]
}
detailed_placement
estimate_parasitics -placement

# Strengthen again the drivers that the joins above loaded
lassign [strengthen_clock_drivers 60.0] resized left
detailed_placement
estimate_parasitics -placement
puts "clocks: $resized more clock drivers resized for register pin slew, $left still over 60 ps at the slow corner"

# Time the port budgets against the tree
set ::clock_tree_built 1
read_sdc constraints/bfn_engine.func.sdc
release_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_engine_clocks

# Repair setup, then hold at both corners, with SLVT released
# The 10 ps hold margin covers the few ps that extraction and flat timing add.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $kit_repair_dont_use
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
set before_hold [llength [$block getInsts]]
repair_hold 10
set_dont_use $kit_dont_use
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# Count the hold buffers on SRAM inputs
set sram_hold 0
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            incr sram_hold
        }
    }
}
puts "repair: $hold_buffers hold buffers, $sram_hold of them at SRAM inputs"

# Legalise the repairs
detailed_placement
optimize_mirroring
check_placement -verbose

# Report with the functional constraints as signed off
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_engine_clocks
report_scenes bfn_engine 9_cts build/bfn_engine/reports/9_cts_timing.rpt

close_stage build/bfn_engine/9_cts.odb
