# Engine clock tree and repair

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl

# Stage files
# ENGINE_CTS_INPUT and ENGINE_CTS_OUTPUT move a trial run of the stage off the build folder.
set input_db build/bfn_engine/8_chains.odb
set output_dir build/bfn_engine
if {[info exists ::env(ENGINE_CTS_INPUT)]} {
    set input_db $::env(ENGINE_CTS_INPUT)
}
if {[info exists ::env(ENGINE_CTS_OUTPUT)]} {
    set output_dir $::env(ENGINE_CTS_OUTPUT)
}
if {![file readable $input_db]} {
    error "clocks: no database $input_db"
}

engine_open_corners $input_db constraints/bfn_engine.func.sdc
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
# They are joined to the register tree once it is built.
set srams [sram_instances]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# Find the tile columns and the spine
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfn_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 8} {
    error "clocks: found [llength $tiles] bfn_tile instances, expected 8"
}
set core [$block getCoreArea]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach tile $tiles {
    set box [$tile getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $die_middle} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]

# Group the tiles in columns by their clock pins, west to east
set columns {}
foreach entry [lsort -real -index 0 [lmap tile $tiles {list [lindex [[$tile findITerm core_clk] getAvgXY] 1] $tile}]] {
    lassign $entry pin_x tile
    set box [$tile getBBox]
    set last [expr {[llength $columns] - 1}]
    if {$last >= 0 && abs($pin_x - [dict get [lindex $columns $last] x]) < [$box getDX] / 2} {
        set column [lindex $columns $last]
        dict lappend column tiles $tile
        dict set column x_min [expr {min([dict get $column x_min], [$box xMin])}]
        dict set column x_max [expr {max([dict get $column x_max], [$box xMax])}]
        lset columns $last $column
    } else {
        lappend columns [dict create x $pin_x tiles [list $tile] x_min [$box xMin] x_max [$box xMax]]
    }
}
foreach column $columns {
    if {[llength [dict get $column tiles]] != 2} {
        error "clocks: a tile column at x [expr {[dict get $column x] / $units}] um holds [llength [dict get $column tiles]] tiles"
    }
}

# Lay out the taps: west strip, one for each column, east strip
# Each column's region reaches halfway to its neighbour, and the strips take the rest.
set west_edge [dict get [lindex $columns 0] x_min]
set east_edge [dict get [lindex $columns end] x_max]
set taps [dict create west [dict create x [expr {([$core xMin] + $west_edge) / 2}] tiles {} x_max $west_edge]]
for {set k 0} {$k < [llength $columns]} {incr k} {
    set column [lindex $columns $k]
    if {$k + 1 < [llength $columns]} {
        set x_max [expr {([dict get $column x_max] + [dict get [lindex $columns $k+1] x_min]) / 2}]
    } else {
        set x_max $east_edge
    }
    dict set taps column_$k [dict create x [dict get $column x] tiles [dict get $column tiles] x_max $x_max]
}
dict set taps east [dict create x [expr {($east_edge + [$core xMax]) / 2}] tiles {} x_max [expr {[$core xMax] + 1}]]
puts "clocks: spine from [format %.1f [expr {double($spine_bottom) / $units}]] to [format %.1f [expr {double($spine_top) / $units}]] um, taps at [join [lmap tap [dict values $taps] {format %.1f [expr {[dict get $tap x] / double($units)}]}] {, }] um"

# Nearest place to a point that lies in the core and outside every macro
proc free_place {x y} {
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set candidates [list [list $x $y]]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        lappend candidates [list $x_min $y] [list $x_max $y] [list $x $y_min] [list $x $y_max]
    }
    set best {}
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate place_x place_y
        if {$place_x < [$core xMin] + $margin || $place_x > [$core xMax] - $margin ||
                $place_y < [$core yMin] + $margin || $place_y > [$core yMax] - $margin} {
            continue
        }
        set blocked 0
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            if {$place_x > $x_min && $place_x < $x_max && $place_y > $y_min && $place_y < $y_max} {
                set blocked 1
                break
            }
        }
        set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
        if {!$blocked && $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {![llength $best]} {
        error "clocks: no free place near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    return [lmap value $best {expr {round($value)}}]
}

# Place a clock buffer on a new net of its own, fed from a net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $out
    lassign [free_place $x $y] place_x place_y
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Build the trunk along the spine from the clock port
# A BUFx16f at the port starts the trunk, and one more stands at each tap, about 100 um apart.
# A segment takes 35 to 55 ps at the slow corner, most of it the buffer's own delay, but with
# taps closer than 80 um sharing a segment the tile pins came 10 ps later. Each trunk buffer
# drives its tap and the next trunk buffer.
set clock_net [[$block findBTerm core_clk] getNet]
set port_box [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_x [[$port_box getBBox] xMin]
set sinks [$clock_net getITerms]
set feed $clock_net
set trunk_x $port_x
dict for {name tap} $taps {
    set trunk [clock_buffer clock_trunk_$name BUFx16f_ASAP7_75t_L [expr {max($trunk_x, [dict get $tap x] - 2 * $units)}] $spine_y $feed]
    set trunk_x [dict get $tap x]
    set feed [[$trunk findITerm Y] getNet]
    set buffer [clock_buffer clock_tap_$name BUFx16f_ASAP7_75t_L [dict get $tap x] $spine_y $feed]
    dict set taps $name buffer $buffer
    dict set taps $name net [[$buffer findITerm Y] getNet]
}

# Sort the sinks by tap and kind
# Each tap drives its column's two tile pins through a BUFx12f beside each pin, since 50 um of
# wire from the tap alone gave the pins 62 to 96 ps of slew at the slow corner. Free registers,
# small clock gates (eight registers or fewer, which they drive alone) and large clock gates
# take a root buffer of their own at each tap, so that each kind can be delayed as a whole to
# meet the tiles' registers.
proc gate_loads {gate} {
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr loads
        }
    }
    return $loads
}
set groups {}
set large_gate_nets {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found x y
    set tap ""
    dict for {name entry} $taps {
        if {$x < [dict get $entry x_max]} {
            set tap $name
            break
        }
    }
    if {$master eq "bfn_tile"} {
        set kind tile
    } elseif {[string match ICG* $master]} {
        if {[gate_loads $inst] > 8} {
            set kind large
            lappend large_gate_nets [[$inst findITerm GCLK] getNet]
        } else {
            set kind small
        }
    } else {
        set kind free
    }
    dict lappend groups "$tap $kind" $iterm
}

# Hang each group on its tap
# A group's root buffer stands at the centre of its pins.
set roots {}
dict for {key iterms} $groups {
    lassign $key tap kind
    set tap_net [dict get $taps $tap net]
    if {$kind eq "tile"} {
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set driver [clock_buffer clock_tile_[[$iterm getInst] getName] BUFx12f_ASAP7_75t_L $x $y $tap_net]
            $iterm disconnect
            $iterm connect [[$driver findITerm Y] getNet]
        }
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    set root [clock_buffer clock_root_${tap}_$kind BUFx12f_ASAP7_75t_L [expr {$sum_x / $count}] [expr {$sum_y / $count}] $tap_net]
    set root_net [[$root findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $root_net
    }
    dict set roots $key $root
    puts "clocks: tap $tap, $count [expr {$kind eq "free" ? "registers" : "$kind clock gates"}]"
}
detailed_placement

# Give the free registers of fabric_clk a root of their own
# On one tree with the fabric clock gates, the fabric registers spread over 67 ps at the slow
# corner. The free ones are delayed as a group below, and the gates one by one.
set fabric_net [[$block findBTerm fabric_clk] getNet]
set fabric_free {}
foreach iterm [$fabric_net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend fabric_free $iterm
    }
}
set fabric_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set fabric_root [clock_buffer clock_root_fabric_free BUFx12f_ASAP7_75t_L [$fabric_box xMin] [$fabric_box yMin] $fabric_net]
foreach iterm $fabric_free {
    $iterm disconnect
    $iterm connect [[$fabric_root findITerm Y] getNet]
}
detailed_placement

# The large gates of fabric_clk
# Their nets need a tree as the core_clk ones do: on the first engine with the structured tree,
# the register interface's fabric-side request gate (an ICGx5) drove its 31 registers, in two
# groups 100 um apart, with 97.2 ps of slew at the typical corner against 60.
set fabric_large_gate_nets {}
foreach iterm [$fabric_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [gate_loads $inst] > 8} {
        lappend fabric_large_gate_nets [[$inst findITerm GCLK] getNet]
    }
}
puts "clocks: [llength $fabric_large_gate_nets] large clock gates of fabric_clk"

# Build the trees below the roots, the large gates and fabric_clk
# Only the listed nets get a tree, so the trunk and the taps stay as placed, and the small gates
# drive their registers alone. BUFx16f heads each tree and BUFx4 to BUFx12f the clusters.
set built_nets [concat [lmap root [dict values $roots] {[$root findITerm Y] getNet}] $large_gate_nets \
    $fabric_large_gate_nets $fabric_net [[$fabric_root findITerm Y] getNet]]
clock_tree_synthesis \
    -clk_nets [join [lmap net $built_nets {$net getName}] " "] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
report_cts

# Legalise the clock buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Strengthen the drivers of slow register clock pins
# Sign-off bounds the slew at every register clock pin at 60 ps at the typical corner. On the
# first routed engine the small gates, which drive their four to eight registers alone, gave
# up to 133 ps there as ICGx1 (RVT), and some of the tree builder's BUFx8 leaves up to 95 ps.
# Each cell that drives register clock pins over 60 ps at the slow corner (on the same pins the
# typical corner measured 0.63 to 0.69 of the slow one) takes the next larger size of its family
# until they meet it. This runs before the roots and gates are delayed, so that the balancing
# below sees the final drivers and their delays.
source flow/bfn_engine/clock_drivers.tcl

# Move a clock driver to the centre of the pins that it drives
# The tree builder leaves some leaf buffers at their branch point: on the first engine with the
# structured tree, a BUFx16f stood 55 um west and 30 um north of its nine spine registers and
# gave them 63 ps of slew at the typical corner. Legalisation follows in the caller.
proc centre_driver {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$loads} {
        $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    }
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
            puts "clocks: no larger size for $name ([get_property $cell ref_name]), moved to the centre of its loads"
            centre_driver [sta::sta_to_db_inst $cell]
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
set over 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
        incr over
    }
}
puts "clocks: $resized clock drivers resized for register pin slew and $left moved or at their largest size; $over register clock pins still over 60 ps at the slow corner"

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

# Put BUFx2 stages in front of early pins until they reach a target
# Each early pin takes one stage first, to measure what a stage adds there, and the rest follow
# together, since each timing update takes about 20 s here. A stage adds less once it drives
# another BUFx2, so the pins that are still early take a second round at the delay per stage
# that they gained. The measure command returns the arrival that each pin controls, at the slow
# corner, by key.
proc pad_to_target {pins target measure prefix} {
    set first [{*}$measure]
    set stages {}
    dict for {key arrival} $first {
        if {$target - $arrival >= 8.0} {
            dict set stages $key 1
            delay_pin [dict get $pins $key] ${prefix}_[string map {" " _ . _ \\ {} [ _ ] {}} $key]_delay_1
        }
    }
    if {![dict size $stages]} {
        return {}
    }
    estimate_parasitics -placement
    for {set round 0} {$round < 2} {incr round} {
        set measured [{*}$measure]
        set more 0
        dict for {key count} $stages {
            set gained [expr {[dict get $measured $key] - [dict get $first $key]}]
            set stage [expr {$gained / $count}]
            set rest [expr {$target - [dict get $measured $key]}]
            set add [expr {$stage > 2.0 ? max(0, round($rest / $stage)) : 0}]
            for {set next [expr {$count + 1}]} {$next <= $count + $add} {incr next} {
                delay_pin [dict get $pins $key] ${prefix}_[string map {" " _ . _ \\ {} [ _ ] {}} $key]_delay_$next
            }
            dict set stages $key [expr {$count + $add}]
            incr more $add
        }
        estimate_parasitics -placement
        if {!$more} {
            break
        }
    }
    detailed_placement
    estimate_parasitics -placement
    return $stages
}

# Clock arrival at each column's tile pins at the slow corner, by tap
proc column_arrivals {} {
    set arrivals {}
    dict for {name tap} $::taps {
        if {[llength [dict get $tap tiles]]} {
            dict set arrivals $name [mean [lmap tile [dict get $tap tiles] {dict get [clock_arrival_at [$tile getName]/core_clk] ss}]]
        }
    }
    return $arrivals
}

# Balance the column taps to the latest
# The trunk reaches each column about 50 ps after the one to its west at the slow corner. The
# edge strips' taps are left as they are, since their own roots are delayed below.
set arrivals [column_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set tap_pins [dict map {name arrival} $arrivals {[dict get $taps $name buffer] findITerm A}]
dict for {name count} [pad_to_target $tap_pins $latest column_arrivals clock_tap] {
    puts "clocks: tap $name takes $count stages"
}
puts "clocks: tile pins at [join [lmap {name arrival} [column_arrivals] {format %.1f $arrival}] {, }] ps at the slow corner"

# Find the root group of each register
set group_of {}
dict for {key iterms} $groups {
    foreach iterm $iterms {
        dict set group_of [$iterm getInst] $key
    }
}

# Arrival of each root group at the slow corner
# A root of large gates is timed by its latest gate, and the other gates are delayed to it
# below. Every other root is timed by the mean of its registers.
proc group_arrivals {} {
    set values {}
    set gate_values {}
    dict for {inst arrival} [register_arrivals] {
        set gate [register_gate $inst]
        set head [expr {$gate eq "NULL" ? $inst : $gate}]
        if {[dict exists $::group_of $head]} {
            dict lappend values [dict get $::group_of $head] $arrival
            dict lappend gate_values $head $arrival
        }
    }
    set arrivals [dict map {key list} $values {mean $list}]
    dict for {head list} $gate_values {
        set key [dict get $::group_of $head]
        if {[lindex $key 1] eq "large"} {
            dict set arrivals $key [expr {max([dict get $arrivals $key], [mean $list])}]
        }
    }
    return $arrivals
}

# Aim the top's registers at the tiles' registers
# A tile's registers take the clock one insertion delay, from its slow view, after its pin.
set insertion [tile_insertion_delay ss]
set target [expr {[mean [dict values [column_arrivals]]] + $insertion}]

# Feed the late roots from the trunk
# A root whose registers arrive after the tiles' registers takes the clock ahead of its tap and
# the tap's stages instead, and is then delayed like the others.
set root_pins [dict map {key root} $roots {$root findITerm A}]
set moved 0
dict for {key arrival} [group_arrivals] {
    if {$arrival > $target + 5.0} {
        set trunk [$block findInst clock_trunk_[lindex $key 0]]
        set pin [dict get $root_pins $key]
        $pin disconnect
        $pin connect [[$trunk findITerm Y] getNet]
        incr moved
    }
}
estimate_parasitics -placement
puts "clocks: $moved late roots fed from the trunk"

# Delay each early root to the tiles' registers
dict for {key count} [pad_to_target $root_pins $target group_arrivals clock_root] {
    puts "clocks: root $key takes $count stages"
}
dict for {key arrival} [group_arrivals] {
    puts [format "clocks: root %s registers at %.1f ps, %+.1f ps from the tiles' registers at the slow corner" $key $arrival [expr {$arrival - $target}]]
}

# Bring the early gated groups up to the tiles' registers
# The large gates share a root at each tap, but their own trees differ in depth. Each gate whose
# registers arrive on average more than 15 ps early gets BUFx2 stages in front of its clock pin,
# one for every 18 ps. Late groups stay as they are.
set arrivals [register_arrivals]
set gate_groups {}
dict for {inst arrival} $arrivals {
    set gate [register_gate $inst]
    if {$gate ne "NULL"} {
        dict lappend gate_groups $gate $arrival
    }
}
set padding 0
set padded 0
dict for {gate values} $gate_groups {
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
puts [format "clocks: %d stages in front of %d clock gates, registers %.1f to %.1f ps, mean %.1f ps at the slow corner, tiles' registers at %.1f ps" \
    $padding $padded [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $target]

# Arrival of fabric_clk at its free registers and behind each of its gates, at the slow corner
proc fabric_arrivals {} {
    set values {}
    dict for {pin scenes} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] fabric_clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set gate [register_gate $inst]
        dict lappend values [expr {$gate eq "NULL" ? "free" : [$gate getName]}] [sta::time_sta_ui [dict get $scenes ss]]
    }
    return [dict map {key list} $values {mean $list}]
}

# Delay the early groups of fabric_clk to the latest
set arrivals [fabric_arrivals]
set fabric_pins {}
dict for {key arrival} $arrivals {
    if {$key eq "free"} {
        dict set fabric_pins $key [$fabric_root findITerm A]
    } else {
        dict set fabric_pins $key [[$block findInst $key] findITerm CLK]
    }
}
set added [pad_to_target $fabric_pins [tcl::mathfunc::max {*}[dict values $arrivals]] fabric_arrivals clock_fabric]
set values [dict values [fabric_arrivals]]
puts [format "clocks: %d stages in front of %d groups of fabric_clk, groups from %.1f to %.1f ps at the slow corner" \
    [tcl::mathop::+ 0 {*}[dict values $added]] [dict size $added] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Collect the register tree's buffered nets
# Only nets behind the tree's own buffers are taken: a gated net would tie a new load to its
# gate's registers. The search passes through the BUFx2 delay stages without taking their nets.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            if {![string match BUFx2_* $master]} {
                lappend tree_nets [list $out $inst]
            }
            lappend pending $out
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
# Order them by name: sorted as handles, they followed their addresses in memory, so a clone at
# another path numbered the port clock buffers in another order. Cells without a database
# instance (the tiles' own registers) are left out, as the groups below leave them out.
set by_name {}
foreach inst $port_insts {
    if {$inst ne "NULL"} {
        dict set by_name [$inst getName] $inst
    }
}
set port_insts [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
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
report_scenes bfn_engine 9_cts $output_dir/reports/9_cts_timing.rpt

close_stage $output_dir/9_cts.odb
