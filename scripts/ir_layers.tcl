# Static IR drop by layer

# Report a failure and stop
# An error, not exit, because under the GUI an exit from the script ends openroad with status 0.
proc fail {message} {
    error "ir_layers: FAIL $message"
}

# Read a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read a whole text file that must exist
proc read_text {path what} {
    if {![file isfile $path]} {
        fail "$what $path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The drop of each layer is read from the solver's IR drop heat map, which OpenROAD fills only
# with its GUI running. An offscreen Qt platform is enough.
if {![gui::enabled]} {
    fail "run with the GUI offscreen: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/ir_layers.tcl"
}

# Inputs
set db_file [setting IR_DB build/bfn_engine/final.odb]
set config_file [setting IR_CONFIG signoff/bfn_engine.toml]
set limits_file [setting IR_LIMITS signoff/bfn_engine.limits.toml]
set power_file [setting IR_POWER build/signoff/bfn_engine/power/instances.tsv]
set block_report [setting IR_BLOCK_REPORT build/signoff/bfn_tile/report.json]
set out_dir [setting IR_OUT build/bfn_engine/ir_layers]
set nets [setting IR_NETS {VDD VSS}]
set supply [setting IR_SUPPLY 0.7]
set threads [setting IR_THREADS 4]
foreach {path what} [list $db_file database $power_file "instance power" $block_report "block report"] {
    if {![file isfile $path]} {
        fail "$what $path is missing"
    }
}
file mkdir $out_dir
set_thread_count $threads

# Read the feed points of each net from the sign-off configuration
set config [read_text $config_file configuration]
foreach net $nets {
    set start [string first "sources.$net =" $config]
    if {$start < 0} {
        fail "$config_file gives no power sources for $net"
    }
    set body [string range $config $start [string first "\n\]" $config $start]]
    set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
    if {[llength $points] == 0} {
        fail "$config_file lists sources.$net without a feed point"
    }
    set sources($net) {}
    foreach {match layer x y} $points {
        lappend sources($net) $layer $x $y
    }
    puts "ir_layers: $net fed at [expr {[llength $sources($net)] / 3}] points"
}

# Read the added power of each macro master and of the hardened tile
set limits [read_text $limits_file limits]
set macro_watts [dict create]
set start [string first {[power.macro_mw]} $limits]
if {$start >= 0} {
    set end [string first "\n\[" $limits $start]
    if {$end < 0} {
        set end end
    }
    foreach {match master milliwatts} [regexp -all -inline -line {^(\w+)\s*=\s*([0-9.]+)} [string range $limits $start $end]] {
        dict set macro_watts $master [expr {$milliwatts * 1e-3}]
    }
}
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_text $block_report "block report"] -> block_milliwatts]} {
    fail "$block_report has no power_mw"
}
puts "ir_layers: macro power [dict get $macro_watts] W, tile [format %.3f $block_milliwatts] mW"

# Read the instance power of the sign-off run
set inst_watts [dict create]
set channel [open $power_file]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "$power_file does not start with the instance and total_w columns"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set inst_watts [lindex $fields 0] [lindex $fields end]
}
close $channel
puts "ir_layers: [dict size $inst_watts] instances in $power_file"

# Resistance per square and per cut
# Sign-off sets the kit's wire and via resistances on the technology itself, and gives M8, M9
# and V9, which the kit leaves at zero, those of M7 and V8. The same values are set here, which
# also keeps the solver from stopping on M8 and M9 (PSM-0021).
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# Find the window, by default the east half of the spine between the tile rows
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bfn_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle_y} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set default_window [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}] [expr {double($spine_bottom) / $units}] \
    [expr {double([$core xMax]) / $units}] [expr {double($spine_top) / $units}]]
set window [setting IR_WINDOW $default_window]
if {[llength $window] != 4} {
    fail "IR_WINDOW must be four numbers in um: x0 y0 x1 y1"
}
lassign $window window_x0 window_y0 window_x1 window_y1
puts [format "ir_layers: window %.2f %.2f %.2f %.2f um" {*}$window]

# Set the supplies and the power of every instance
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
set scene [sta::cmd_scene]
set total_watts 0.0
set unmatched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $inst_watts $name]} {
        set watts [dict get $inst_watts $name]
    } elseif {[[$inst getMaster] isBlock] || ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        incr unmatched
        set watts 0.0
    } else {
        continue
    }
    if {[dict exists $macro_watts $master]} {
        set watts [expr {$watts + [dict get $macro_watts $master]}]
    } elseif {$master eq "bfn_tile"} {
        set watts [expr {$watts + $block_milliwatts * 1e-3}]
    }
    set total_watts [expr {$total_watts + $watts}]
    psm::set_inst_power $inst $scene $watts
}
if {$unmatched > 0} {
    fail "$unmatched instances of $db_file have no figure in $power_file"
}
puts [format "ir_layers: %.2f mW on the instances" [expr {$total_watts * 1e3}]]

# Sum the via cuts of one net between each pair of layers in the window
proc count_cuts {net} {
    global window_x0 window_y0 window_x1 window_y1 units
    set counts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
            if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getType] eq "CUT"} {
                    incr cuts
                }
            }
            dict incr counts "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" $cuts
        }
    }
    return $counts
}

# Describe the straps of one net on each layer in the window
proc describe_straps {net} {
    global window_x0 window_y0 window_x1 window_y1 units
    set straps [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2}} {
                continue
            }
            if {[$box xMax] < $window_x0 * $units || [$box xMin] > $window_x1 * $units
                    || [$box yMax] < $window_y0 * $units || [$box yMin] > $window_y1 * $units} {
                continue
            }
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            if {min($dx, $dy) * 4 > max($dx, $dy)} {
                continue
            }
            if {$dx < $dy} {
                set width $dx
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set width $dy
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend straps $layer [list $width $center]
        }
    }
    set lines {}
    foreach layer [lsort -dictionary [dict keys $straps]] {
        set widths {}
        set centers {}
        foreach strap [dict get $straps $layer] {
            lappend widths [lindex $strap 0]
            lappend centers [lindex $strap 1]
        }
        set centers [lsort -integer -unique $centers]
        set gaps {}
        for {set i 1} {$i < [llength $centers]} {incr i} {
            lappend gaps [expr {[lindex $centers $i] - [lindex $centers $i-1]}]
        }
        set gaps [lsort -integer $gaps]
        set median_gap [expr {[llength $gaps] ? [lindex $gaps [expr {[llength $gaps] / 2}]] : 0}]
        set widths [lsort -integer -unique $widths]
        lappend lines [format "%-3s %4d straps, width %s um, median pitch %.3f um" $layer [llength $centers] \
            [join [lmap width $widths {format %.3f [expr {double($width) / $units}]}] /] \
            [expr {double($median_gap) / $units}]]
    }
    return $lines
}

# Analyse each net, then read the drop of each layer in the window from the heat map
set layers {M9 M8 M7 M6 M5 M4 M1}
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "the database has no net $net_name"
    }
    puts "ir_layers: $net_name"
    foreach line [describe_straps $net] {
        puts "ir_layers: $net_name   $line"
    }
    set cuts [count_cuts $net]
    foreach pair [lsort -dictionary [dict keys $cuts]] {
        puts [format "ir_layers: %s   %-6s %7d via cuts" $net_name $pair [dict get $cuts $pair]]
    }

    # Turn the net's own pins into plain wires and feed it at the sign-off feed points
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ir_source]
    }
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.8 * $units)}]
    foreach {layer x y} $sources($net_name) {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            fail "feed point layer $layer is not in the technology"
        }
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        odb::dbBox_create $pin $tech_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM

    analyze_power_grid -net $net_name

    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop GridX 1
    gui::set_heatmap IRDrop GridY 1
    set spot_drop -1.0
    foreach layer $layers {
        gui::set_heatmap IRDrop Layer $layer
        gui::set_heatmap IRDrop rebuild
        set map_file $out_dir/$net_name.$layer.csv
        gui::dump_heatmap IRDrop $map_file
        set channel [open $map_file]
        gets $channel header
        if {![regexp {^x0,y0,x1,y1,value \((u|m|)V\)} $header -> prefix]} {
            fail "$map_file has no heat map header"
        }
        set to_millivolts [dict get {u 1e-3 m 1.0 {} 1e3} $prefix]
        set bins($layer) {}
        while {[gets $channel line] >= 0} {
            lassign [split $line ,] x0 y0 x1 y1 value
            if {$x1 <= $window_x0 || $x0 >= $window_x1 || $y1 <= $window_y0 || $y0 >= $window_y1} {
                continue
            }
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            set millivolts [expr {$value * $to_millivolts}]
            lappend bins($layer) $x $y $millivolts
            if {$millivolts > $spot_drop} {
                set spot_drop $millivolts
                set spot_x $x
                set spot_y $y
            }
        }
        close $channel
    }
    if {$spot_drop < 0} {
        fail "no shape of $net_name lies in the window"
    }

    # Report each layer's worst drop in the window and within 5.4 um of the worst spot
    puts [format "ir_layers: %s worst spot %.2f mV (%.2f %%) at %.1f, %.1f um" $net_name $spot_drop \
        [expr {0.1 * $spot_drop / $supply}] $spot_x $spot_y]
    puts [format "ir_layers: %s   %-5s %21s %21s %8s" $net_name layer "window worst, mV" "at um" "at spot"]
    set above 0.0
    foreach layer $layers {
        set worst -1.0
        set near -1.0
        foreach {x y millivolts} $bins($layer) {
            if {$millivolts > $worst} {
                set worst $millivolts
                set worst_at [format "%.1f, %.1f" $x $y]
            }
            if {abs($x - $spot_x) <= 5.4 && abs($y - $spot_y) <= 5.4 && $millivolts > $near} {
                set near $millivolts
            }
        }
        if {$worst < 0} {
            puts [format "ir_layers: %s   %-5s no shapes in the window" $net_name $layer]
            continue
        }
        if {$near < 0} {
            puts [format "ir_layers: %s   %-5s %21.2f %21s %8s" $net_name $layer $worst $worst_at -]
            continue
        }
        puts [format "ir_layers: %s   %-5s %21.2f %21s %8.2f  (%+.2f)" $net_name $layer $worst $worst_at \
            $near [expr {$near - $above}]]
        set above $near
    }
}
puts "ir_layers: done"
