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
# clusters, which keeps every clock pin well under 60 ps of slew at the typical corner. The tiles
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

# Clock gate or port ahead of a clock net, through buffers
proc clock_source {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set head [$driver getInst]
        if {![string match BUF* [[$head getMaster] getName]]} {
            return $head
        }
        set net [[$head findITerm A] getNet]
    }
}

# Bring the port registers near the mean
# The port budgets count from the mean clock arrival, so a port register far from it loses the
# difference at one corner or the other. Each port register more than 20 ps from the mean at the
# slow corner moves to the leaf net within 50 um, behind the same clock gate or none, whose
# registers arrive nearest the mean, if that gains at least 10 ps.
set arrivals [register_arrivals]
set register_mean [mean [dict values $arrivals]]
set leaf_arrivals {}
dict for {inst arrival} $arrivals {
    dict lappend leaf_arrivals [[$inst findITerm CLK] getNet] $arrival
}
set leaf_sources {}
foreach net [dict keys $leaf_arrivals] {
    dict set leaf_sources $net [clock_source $net]
}
set port_insts {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|scan_en)$}]
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    lappend port_insts [sta::sta_to_db_inst $cell]
}
set port_insts [lsort -unique $port_insts]
set reach [expr {50 * $units}]
set moved 0
foreach inst $port_insts {
    if {![dict exists $arrivals $inst]} {
        continue
    }
    set offset [expr {abs([dict get $arrivals $inst] - $register_mean)}]
    if {$offset <= 20.0} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_offset [expr {$offset - 10.0}]
    dict for {candidate values} $leaf_arrivals {
        if {[dict get $leaf_sources $candidate] ne [dict get $leaf_sources $net]} {
            continue
        }
        lassign [[[$candidate getFirstOutput] getInst] getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
            continue
        }
        set candidate_offset [expr {abs([mean $values] - $register_mean)}]
        if {$candidate_offset < $best_offset} {
            set best $candidate
            set best_offset $candidate_offset
        }
    }
    if {$best ne ""} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $best
        incr moved
    }
}
estimate_parasitics -placement
set arrivals [register_arrivals]
set spread 0.0
set late {}
foreach inst $port_insts {
    if {[dict exists $arrivals $inst]} {
        set offset [expr {[dict get $arrivals $inst] - $register_mean}]
        set spread [expr {max($spread, abs($offset))}]
        if {abs($offset) > 20.0} {
            lappend late [format "%s %+.1f" [$inst getName] $offset]
        }
    }
}
puts [format "clocks: %d port registers moved, all within %.1f ps of the mean at the slow corner" $moved $spread]
foreach entry [lrange $late 0 40] {
    puts "clocks: port register $entry ps"
}

# Collect the register tree's buffered nets near each SRAM
# Only nets behind buffers are taken: a gated net would stop the SRAM with its registers.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend tree_nets [list $out $inst]
                lappend pending $out
            }
        }
    }
}
puts "clocks: [llength $tree_nets] buffered nets in the register tree"

# Join each SRAM to the register tree about 30 ps ahead of its input registers
# Each SRAM gets a BUFx4 of its own at its clock pin, fed from the tree net within 60 um whose
# arrival at the fast corner, plus the buffer and its wire, is nearest the target. The first
# choice takes 15 ps for the buffer and wire; a second one uses what each SRAM then measured.
set lead 30.0
set reach [expr {60 * $units}]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set driver_arrivals {}
foreach entry $tree_nets {
    lassign $entry candidate driver
    set arrival [clock_arrival_at [$driver getName]/Y]
    if {[dict size $arrival]} {
        dict set driver_arrivals $candidate [dict get $arrival ff]
    }
}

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
