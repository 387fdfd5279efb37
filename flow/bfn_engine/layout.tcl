# Engine layout stage helpers

source flow/bfn_engine/engine.tcl

# Open an engine stage at the slow and fast corners, as the scenes ss and ff
# Each corner gets its own tile view. The kit's Liberty is read first, so the command units are
# its ps and fF.
proc engine_open_corners {db {sdc ""}} {
    source $::kit_dir/liberty_suppressions.tcl
    define_corners ss ff
    foreach corner {SS FF} {
        set scene [string tolower $corner]
        foreach lib [kit_liberty_files $corner] {
            read_liberty -corner $scene $lib
        }
        foreach master $::sram_masters {
            read_liberty -corner $scene $::kit_dir/lib/NLDM/$master.lib
        }
        read_liberty -corner $scene $::tile_views/bfn_tile_$scene.lib
    }
    set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
    read_db $db
    if {$sdc ne ""} {
        read_sdc $sdc
    }
    source $::kit_dir/setRC.tcl
    set_dont_use $::kit_dont_use
}

# SRAM instances of the engine
proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} {
            lappend found $inst
        }
    }
    return $found
}

# Clock arrival at a pin in ps, by scene, midway between early and late
# The slack query brings the arrivals up to date after an edit.
proc clock_arrival_at {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found core_clk]} {
        return {}
    }
    return [dict map {scene seconds} [dict get $found core_clk] {sta::time_sta_ui $seconds}]
}

# Mean of a list of numbers
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Insertion delay of the tile at one corner, from its timing view
# The view gives the earliest and latest arrival at the tile's registers, and the mean lies
# between them.
proc tile_insertion_delay {scene} {
    set channel [open $::tile_views/bfn_tile_$scene.lib r]
    set text [read $channel]
    close $channel
    set delays {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
        if {![regexp $pattern $text -> delay]} {
            error "no ${side}_clock_tree_path in the $scene view of the tile"
        }
        lappend delays $delay
    }
    return [mean $delays]
}

# Registers that drive an SRAM's inputs
proc sram_input_registers {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
        }
    }
    set registers {}
    foreach cell [get_fanin -to $pins -startpoints_only -only_cells -flat] {
        if {[regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} {
            lappend registers [get_full_name $cell]
        }
    }
    return $registers
}

# Report the core clock at the top's registers, the tile pins and the SRAM pins
# A tile's registers take the clock one insertion delay after its pin, as its view states. Each
# SRAM is compared with the registers that drive its inputs.
proc report_engine_clocks {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set arrivals {}
    dict for {pin scenes} $latencies {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [dict map {scene seconds} $scenes {sta::time_sta_ui $seconds}]
    }
    set port_registers {}
    foreach cell [concat \
            [get_fanout -from [get_ports {beam_t* feed_tready*}] -endpoints_only -only_cells -flat] \
            [get_fanin -to [get_ports {beam_tready feed_t*}] -startpoints_only -only_cells -flat]] {
        lappend port_registers [get_full_name $cell]
    }
    foreach scene {ss ff} {
        set values [lmap {cell scenes} $arrivals {dict get $scenes $scene}]
        set register_mean [mean $values]
        puts [format "clocks %s: top registers %d, mean %.1f ps, skew %.1f ps" $scene [llength $values] \
            $register_mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        set spread 0.0
        foreach cell $port_registers {
            if {[dict exists $arrivals $cell]} {
                set spread [expr {max($spread, abs([dict get $arrivals $cell $scene] - $register_mean))}]
            }
        }
        puts [format "clocks %s: beam_ and feed_ port registers within %.1f ps of the mean" $scene $spread]
        set insertion [tile_insertion_delay $scene]
        foreach tile [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq "bfn_tile" ? [$inst getName] : [continue]}}]] {
            set pin_arrival [dict get [clock_arrival_at $tile/core_clk] $scene]
            puts [format "clocks %s: %s pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" $scene $tile \
                $pin_arrival [expr {$pin_arrival + $insertion}] [expr {$pin_arrival + $insertion - $register_mean}]]
        }
        foreach sram [sram_instances] {
            set drivers [lmap cell [sram_input_registers $sram] {expr {[dict exists $arrivals $cell] ? [dict get $arrivals $cell $scene] : [continue]}}]
            set pin_arrival [dict get [clock_arrival_at [$sram getName]/clk] $scene]
            puts [format "clocks %s: %s pin %.1f ps, %.1f ps ahead of its %d input registers" $scene \
                [string map {\\ {}} [$sram getName]] $pin_arrival [expr {[mean $drivers] - $pin_arrival}] [llength $drivers]]
        }
    }
}

# Repair hold with the kit's hold buffers released
# The platform bars every *xp* cell, and with it the HB delay cells, whose delay per area is
# two to three times a BUFx2's. The first engine tree took 2,280 BUFx2 for hold, most of them on
# the scan paths and SRAM inputs in the channels between the SRAMs.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::kit_repair_dont_use
}
