# Engine threshold-voltage swap on the routed database
#
# The last misses after the ECO's reroute lie on the feeder-link ready inputs: hold at FF on
# some of their registers and setup at SS on others, often on the same input, with too little
# window between them for the ECO's repair. A cell of another threshold voltage has the same
# outline and pins, so a swap changes no wire: this stage swaps data-path cells one at a time
# on the extracted wires of the ECO, keeps a swap only where it mends the endpoint and leaves
# every path through the cell no worse than the limit, and writes the database for the final
# stage. Clock-path cells, registers, clock gates, macros and tiles are left as they are.

source flow/bfn_engine/layout.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
# The ECO of a functional change gives its own database and parasitics.
set input_db build/bfn_engine/12_eco.odb
set input_spef build/bfn_engine/12_eco.spef
set output_db build/bfn_engine/13_swap.odb
if {[info exists ::env(SWAP_INPUT)]} {
    set input_db $::env(SWAP_INPUT).odb
    set input_spef $::env(SWAP_INPUT).spef
    set output_db $::env(SWAP_OUTPUT)
}
engine_open_corners $input_db
set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners take the same file.
read_spef -corner ss $input_spef
read_spef -corner ff $input_spef
read_sdc constraints/bfn_engine.func.sdc
set_propagated_clock [all_clocks]
# scan_en is left free, as in the ECO, so that the shift paths keep their hold.
release_scan_enable
puts "vt_swap: before [scene_slacks]"

# The cell of the same function and size at another threshold voltage, or "" where none is
# found or the outline differs
set vt_order {R L SL}
proc vt_variant {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
        return ""
    }
    set index [expr {[lsearch $::vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $::vt_order]} {
        return ""
    }
    set other [[ord::get_db] findMaster $stem[lindex $::vt_order $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

# A data-path cell that may be swapped: a plain standard cell, no register, clock gate or cell
# that drives a clock net
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Worst slack of the paths of one kind through or to a pin at a scene, 1e9 where none
proc slack_at {option pin delay scene} {
    set paths [find_timing_paths $option $pin -path_delay $delay -corner $scene -group_path_count 1]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# The worst slack of the other kind through every output of a cell, at both corners
proc slack_through {inst delay} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        foreach scene {ss ff} {
            set worst [expr {min($worst, [slack_at -through $pin $delay $scene])}]
        }
    }
    return $worst
}

# The cells on a path with the delay of each, longest first
proc cells_on_path {path} {
    set found {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [swappable $inst]} {
                lappend found [list [expr {$arrival - $previous}] $inst]
            }
        }
        set previous $arrival
    }
    return [lmap entry [lsort -real -decreasing -index 0 $found] {lindex $entry 1}]
}

# Latest slew at a cell's outputs and at the pins that they drive, in ps
# A swap must leave these within 90 % of the kit's 320 ps limit, or no worse than before where
# they were already above it, so that the final extraction finds no pin over the limit.
set slew_bound 288.0
proc worst_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {$pin ne "NULL" && $pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# Swap a cell, or put it back
proc swap_to {inst master} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# Setup is mended to a margin above zero: sign-off times each corner in a session of its own,
# and the SDC then takes the register nearest the mean clock arrival at that corner alone as the
# reference of the port budgets, where this stage, with both corners loaded, takes the one
# nearest at both. The two read the swaps' last endpoint 0.2 ps (working build of the fourth
# pass) and 0.26 ps (clean run at 89b587c) apart, but 3.3 ps on release 1.0.1 (this stage +3.4
# ps, sign-off +0.07 ps, on feed_tready[3]) and 3.7 ps on the first repaired ECO of release 1.1
# (+3.5 ps here, -0.19 ps at SS alone on feed_tready[5], the same data path as the base's with
# the reference moved from core_rdata_q[9] to lane_q[58]). 8 ps is over twice the largest
# difference. Hold is mended to zero.
set setup_margin 8.0

# Mend one endpoint: delay is max for setup at SS, min for hold at the scene given
# step is +1 for a faster cell, -1 for a slower one. A swap stays only where the endpoint's
# slack rises and the other kind's worst slack through the cell stays at or above zero, or
# at or above its value before the swap where that was already below zero.
set swaps 0
proc mend {pin delay scene step} {
    set other [expr {$delay eq "max" ? "min" : "max"}]
    for {set tries 0} {$tries < 12} {incr tries} {
        set paths [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1]
        if {![llength $paths]} {
            return
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack >= ($delay eq "max" ? $::setup_margin : 0.0)} {
            return
        }
        set kept 0
        # The endpoint's own register comes last: a register of another threshold voltage
        # moves its setup and hold times and its clock-to-output delay, and its clock pin
        # keeps about the same load on the tree.
        set register [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        set candidates [cells_on_path [lindex $paths 0]]
        if {$register ne "NULL" && [regexp {^(DFF|SDF)} [[$register getMaster] getName]]} {
            lappend candidates $register
        }
        foreach inst $candidates {
            set master [$inst getMaster]
            set variant [vt_variant $master $step]
            if {$variant eq ""} {
                continue
            }
            set guard [expr {min([slack_through $inst $other], [slack_at -to $pin $other ss], [slack_at -to $pin $other ff])}]
            set slew_guard [expr {max($::slew_bound, [worst_slew $inst])}]
            swap_to $inst $variant
            set after [slack_at -to $pin $delay $scene]
            set other_after [expr {min([slack_through $inst $other], [slack_at -to $pin $other ss], [slack_at -to $pin $other ff])}]
            if {$after > $slack && $other_after >= min(0.0, $guard) && [worst_slew $inst] <= $slew_guard} {
                incr ::swaps
                puts "vt_swap: [$inst getName] [$master getName] -> [$variant getName] for [get_full_name $pin] $delay $scene: [format %.1f $slack] -> [format %.1f $after]"
                set kept 1
                break
            }
            swap_to $inst $master
        }
        if {!$kept} {
            return
        }
    }
}

# The endpoints short at a scene, collected before any swap
proc short_endpoints {delay scene} {
    set limit [expr {$delay eq "max" ? $::setup_margin : 0.0}]
    return [lmap path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 500 -endpoint_path_count 1 -slack_max $limit] {
        get_property $path endpoint
    }]
}

# Two rounds: setup at SS with faster cells, then hold at FF and SS with slower ones
for {set round 1} {$round <= 2} {incr round} {
    foreach pin [short_endpoints max ss] {
        mend $pin max ss 1
    }
    foreach scene {ff ss} {
        foreach pin [short_endpoints min $scene] {
            mend $pin min $scene -1
        }
    }
    puts "vt_swap: round $round, $swaps swaps: [scene_slacks]"
}

# Slew: a driver over its limit takes a faster cell of the same size where hold allows
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    return [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {set pin}]
}
set slew_swaps 0
foreach name [slew_violators] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || ![swappable $inst]} {
        continue
    }
    set master [$inst getMaster]
    set variant [vt_variant $master 1]
    if {$variant eq ""} {
        continue
    }
    set guard [slack_through $inst min]
    swap_to $inst $variant
    if {[slack_through $inst min] >= min(0.0, $guard)} {
        incr slew_swaps
        puts "vt_swap: [$inst getName] [$master getName] -> [$variant getName] for its slew"
    } else {
        swap_to $inst $master
    }
}
set left [slew_violators]
puts "vt_swap: $slew_swaps swaps for slew, [llength $left] slew misses left"
# Feed-port slack no worse than the base's (ECO only)
# The ECO's own check holds each feed-port figure, the worst setup and hold slack from the
# feed_tready inputs and to the feed outputs at SS and at FF, to the base's, with the budgets at
# the base's clock arrival times (flow/bfn_engine/eco_budgets.tcl). The ECO moves some clock
# arrivals by hundredths of a picosecond through the coupling of rerouted wires: on the sixth ECO
# run the feed_port[5] registers' clock came 0.013 ps later at SS, and the hold slack from
# feed_tready[5] went from +28.710 ps to +28.696 ps. With SWAP_BASE_SS and SWAP_BASE_FF, the
# base's tables from flow/bfn_engine/eco_measure.tcl, this round mends each feed-port endpoint
# below the base's figure by the same one-cell swaps, and keeps a swap only where no feed-port
# figure falls below its target or its value before the swap.
#
# This session places the budgets at its own reference registers at both corners. A figure
# with the budgets at the base's times follows from this session's by the reference register's
# arrival here less the base's budget time: an input's data leaves later by that much and an
# output's is required later by it.
if {[info exists ::env(SWAP_BASE_SS)] && [info exists ::env(SWAP_BASE_FF)]} {
    # The base's figures and budget times
    set base_tables [dict create ss $::env(SWAP_BASE_SS) ff $::env(SWAP_BASE_FF)]
    set base_figures {}
    set budget_times {}
    dict for {scene path} $base_tables {
        set channel [open $path r]
        foreach line [split [read $channel] \n] {
            set fields [split $line \t]
            if {[llength $fields] != 3} {
                continue
            }
            lassign $fields kind name value
            if {$kind eq "feed_slack"} {
                dict set base_figures $scene $name $value
            } elseif {$kind eq "budget_time"} {
                dict set budget_times $scene $name $value
            }
        }
        close $channel
        foreach name {setup_from setup_to hold_from hold_to} {
            if {![dict exists $base_figures $scene $name] || ![string is double -strict [dict get $base_figures $scene $name]]} {
                error "vt_swap: $path gives no feed-port figure $name"
            }
        }
        foreach name {core_clk/max core_clk/min} {
            if {![dict exists $budget_times $scene $name]} {
                error "vt_swap: $path gives no budget time $name"
            }
        }
    }

    # This session's reference register of core_clk, which times the feed ports
    set reference ""
    foreach key [array names ::clock_arrival::chosen core_clk,*] {
        set reference [lindex [split $key ,] 1]
    }
    if {$reference eq ""} {
        error "vt_swap: the SDC chose no reference register for core_clk"
    }
    set reference_vertex [lindex [[sta::find_pin $reference] vertices] 0]
    set reference_edge [::clock_arrival::active_edge $reference_vertex]

    set feed_inputs [get_ports [lsearch -all -inline [lmap port [all_inputs] {get_full_name $port}] feed_*]]
    set feed_outputs [get_ports [lsearch -all -inline [lmap port [all_outputs] {get_full_name $port}] feed_*]]
    # kind: {delay, sign of the shift, -from or -to, ports}
    set feed_kinds [dict create \
        setup_from [list max 1 -from $feed_inputs] hold_from [list min -1 -from $feed_inputs] \
        setup_to [list max -1 -to $feed_outputs] hold_to [list min 1 -to $feed_outputs]]

    # The shift of a kind at a scene: this session's reference arrival less the base's budget time
    proc feed_shift {kind scene} {
        lassign [dict get $::feed_kinds $kind] delay sign
        set times [::clock_arrival::edges $::reference_vertex $::reference_edge $delay]
        set key [lsearch -inline -glob [dict keys $times] [list core_clk $scene $::reference_edge]]
        if {$key eq ""} {
            error "vt_swap: no $delay arrival of core_clk at $::reference at $scene"
        }
        set arrival [sta::time_sta_ui [dict get $times $key]]
        return [expr {$sign * ($arrival - [dict get $::budget_times $scene core_clk/$delay])}]
    }

    # A feed-port figure with the budgets at the base's times, optionally of one endpoint
    proc feed_figure {kind scene {endpoint ""}} {
        lassign [dict get $::feed_kinds $kind] delay sign option ports
        if {$endpoint ne "" && $option eq "-to"} {
            set paths [find_timing_paths -to $endpoint -path_delay $delay -corner $scene -group_path_count 1]
        } elseif {$endpoint ne ""} {
            set paths [find_timing_paths -from $ports -to $endpoint -path_delay $delay -corner $scene -group_path_count 1]
        } else {
            set paths [find_timing_paths $option $ports -path_delay $delay -corner $scene -group_path_count 1]
        }
        if {![llength $paths]} {
            return 1e9
        }
        return [expr {[get_property [lindex $paths 0] slack] + [feed_shift $kind $scene]}]
    }

    proc feed_figures {} {
        set figures {}
        foreach scene {ss ff} {
            foreach kind {setup_from setup_to hold_from hold_to} {
                dict set figures $scene $kind [feed_figure $kind $scene]
            }
        }
        return $figures
    }

    # The target of each figure: the base's, and a hundredth of a picosecond over it for the
    # rounding between this session and the measure's
    set feed_margin 0.01
    proc feed_target {scene kind} {
        return [expr {[dict get $::base_figures $scene $kind] + $::feed_margin}]
    }

    # A swap is kept only where every figure stays at or over its target, or at or over its
    # value before the swap where it was below
    proc feed_kept {before} {
        set after [feed_figures]
        dict for {scene kinds} $after {
            dict for {kind value} $kinds {
                if {$value < min([feed_target $scene $kind], [dict get $before $scene $kind])} {
                    return 0
                }
            }
        }
        return 1
    }

    # Mend one feed-port endpoint to its target: hold with slower cells, setup with faster ones
    set feed_swaps 0
    proc mend_feed {kind scene endpoint} {
        lassign [dict get $::feed_kinds $kind] delay sign option ports
        set other [expr {$delay eq "max" ? "min" : "max"}]
        set other_margin [expr {$other eq "max" ? $::setup_margin : 0.0}]
        set step [expr {$delay eq "max" ? 1 : -1}]
        for {set tries 0} {$tries < 6} {incr tries} {
            set slack [feed_figure $kind $scene $endpoint]
            if {$slack >= [feed_target $scene $kind]} {
                return
            }
            if {$option eq "-from"} {
                set paths [find_timing_paths -from $ports -to $endpoint -path_delay $delay -corner $scene -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $endpoint -path_delay $delay -corner $scene -group_path_count 1]
            }
            set kept 0
            foreach inst [cells_on_path [lindex $paths 0]] {
                set master [$inst getMaster]
                set variant [vt_variant $master $step]
                if {$variant eq ""} {
                    continue
                }
                set before [feed_figures]
                set guard [slack_through $inst $other]
                set slew_guard [expr {max($::slew_bound, [worst_slew $inst])}]
                swap_to $inst $variant
                set after [feed_figure $kind $scene $endpoint]
                if {$after > $slack && [slack_through $inst $other] >= min($other_margin, $guard)
                        && [worst_slew $inst] <= $slew_guard && [feed_kept $before]} {
                    incr ::feed_swaps
                    puts "vt_swap: [$inst getName] [$master getName] -> [$variant getName] for feed-port $kind $scene at [get_full_name $endpoint]: [format %.3f $slack] -> [format %.3f $after]"
                    set kept 1
                    break
                }
                swap_to $inst $master
            }
            if {!$kept} {
                return
            }
        }
    }

    set before_round [feed_figures]
    foreach scene {ss ff} {
        foreach kind {setup_from setup_to hold_from hold_to} {
            lassign [dict get $feed_kinds $kind] delay sign option ports
            set limit [expr {[feed_target $scene $kind] - [feed_shift $kind $scene]}]
            set paths [find_timing_paths $option $ports -path_delay $delay -corner $scene -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $limit]
            foreach path $paths {
                mend_feed $kind $scene [get_property $path endpoint]
            }
        }
    }
    set after_round [feed_figures]
    foreach scene {ss ff} {
        foreach kind {setup_from setup_to hold_from hold_to} {
            set base [dict get $base_figures $scene $kind]
            set value [dict get $after_round $scene $kind]
            puts [format "vt_swap: feed-port %s %s %+.3f ps in the base, %+.3f ps before this round, %+.3f ps after%s" \
                $scene $kind $base [dict get $before_round $scene $kind] $value [expr {$value < $base ? ", below the base" : ""}]]
        }
    }
    puts "vt_swap: $feed_swaps swaps for the feed ports"
    incr swaps $feed_swaps
}

puts "vt_swap: $swaps swaps in all"

# List what is left
foreach {delay scene} {max ss min ff min ss} {
    foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 40 -endpoint_path_count 1 -slack_max 0] {
        puts [format "vt_swap: left %s %s %-64s from %-20s %.1f" $delay $scene [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
}
puts "vt_swap: after [scene_slacks]"
close_stage $output_db
