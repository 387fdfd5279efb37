# Flat timing of the engine with its tiles

proc say {message} {
    puts "flat_timing: $message"
    flush stdout
}

proc fail {message} {
    say "FAIL $message"
    exit 1
}

# Read the settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not $mode"
}
if {$corner ni {SS FF}} {
    fail "FLAT_CORNER must be SS or FF, not $corner"
}
set sdc $::env(FLAT_SDC)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set out $::env(FLAT_OUT)
if {[info exists ::env(FLOW_HOME)]} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
    set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}

# List the Liberty of the corner
# The SRAM views are typical only and serve both corners, with the SDC's 10 % derate on them.
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    lappend libs $lib_dir/$sram.lib
}

# Check every input before reading any
file mkdir $out
file delete $out/summary.txt $out/paths.rpt
foreach file [concat $libs [list $sdc $engine_netlist $engine_spef $tile_netlist $tile_spef]] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
say "$mode mode, $corner corner"
foreach file [list $engine_netlist $engine_spef $tile_netlist $tile_spef $sdc] {
    say "reading $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]"
}

# Read the cells
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um

# Link both levels
read_verilog $engine_netlist
read_verilog $tile_netlist
if {![link_design bfn_engine]} {
    fail "bfn_engine does not link"
}
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
    if {[[$inst cell] liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $inst] ([get_name [$inst cell]])"
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] black boxes after linking: [join [lrange $black_boxes 0 9] {, }]"
}
set tiles [get_cells -filter "ref_name == bfn_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] instances of bfn_tile, not 8"
}
say "linked [sta::network_leaf_instance_count] cells, [llength $tiles] tiles"

# Read the parasitics of each level
read_spef $engine_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# Check that every loaded net has its parasitics
# Drivers of nets with no load (unused SRAM outputs, clock tree dummy loads) have none, and
# that is fine. A driver that shares a loaded net with another driver shows as partly annotated.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        return 0
    }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set partial_start [lsearch -glob $annotation "Found * partially unannotated drivers."]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated] || $partial_start < 0} {
    fail "no parasitic annotation report"
}
set missing {}
foreach line [lrange $annotation 1 [expr {$partial_start - 1}]] {
    if {[regexp {^ (\S+)$} $line -> name] && [has_loads $name]} {
        lappend missing $name
    }
}
foreach line [lrange $annotation [expr {$partial_start + 1}] end] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        lappend missing "$name (partly)"
    }
}
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 7] {, }]"
}
say "parasitics read, $unannotated drivers without load left out"

# Read the mode's constraints on the built clock tree
# The make rules give the engine's hand-off SDC, whose port delays name the reference pins
# that the engine's own timing chose. A project SDC would place them again at the mean clock
# arrival, which it measures once clock_tree_built is set, over the tiles' registers too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "read $sdc"

# Hold the scan flops' SE high
# OpenSTA passes no rising edge through an ICG whose SE is held at 1. The engine's shift SDC holds
# SE on its own scan flops and clock gates, but not on the tiles' flops, which it does not see.
# Here every scan flop gets SE held, so that it selects SI as in the shift, while the tiles' gates
# see a free SE and pass the clock. scan_en stays a constant for the whole shift, so no path
# starts from it.
if {$mode eq "shift"} {
    set_false_path -from [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    say "SE held high on [llength $scan_enables] scan flops instead of scan_en"
}

# Worst path of a group, as {slack startpoint endpoint}, or {} where there is none
proc worst_path {delay arguments} {
    set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Name the paths across the tile boundary
set tile_pins [get_pins -of_objects $tiles]
set classes [list \
    all "all paths" {} \
    boundary "through a tile pin" [list -through $tile_pins] \
    psum "west tile psum_q to east tile psum_q" \
        [list -from [get_cells u_tile_*/psum_q*] -through [get_pins u_tile_*/psum_in*] -to [get_cells u_tile_*/psum_q*]] \
    operands "spine to tile operand registers" \
        [list -through [get_pins {u_tile_*/beam_in* u_tile_*/weight_in*}] -to [get_cells {u_tile_*/beam_q* u_tile_*/weight_q*}]] \
    scaling "east tile to the scaling units" \
        [list -from [get_cells {u_tile_r0_c3/psum_q* u_tile_r1_c3/psum_q*}] -through [get_pins {u_tile_r0_c3/psum_out* u_tile_r1_c3/psum_out*}]]]

# Report the worst setup and hold path of each group
set summary [open $out/summary.txt w]
set report $out/paths.rpt
set worst_slack {setup {} hold {}}
set empty_groups {}
foreach {name title arguments} $classes {
    foreach {delay check} {max setup min hold} {
        set worst [worst_path $delay $arguments]
        if {![llength $worst]} {
            set line [format "%-6s %-3s %-6s %-9s %10s  none (%s)" $mode $corner $check $name - $title]
            lappend empty_groups "$check $name"
        } else {
            lassign $worst slack startpoint endpoint
            set line [format "%-6s %-3s %-6s %-9s %10.1f  %s -> %s" $mode $corner $check $name $slack $startpoint $endpoint]
            if {$name eq "all"} {
                dict set worst_slack $check $slack
            }
            set channel [open $report a]
            puts $channel "\n$check, $title\n"
            close $channel
            sta::redirect_file_append_begin $report
            report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
            sta::redirect_file_end
        }
        puts $summary $line
        say $line
    }
}
close $summary

# Give the verdict
set failures {}
dict for {check slack} $worst_slack {
    if {$slack ne "" && $slack < 0} {
        lappend failures [format "%s slack %.1f ps" $check $slack]
    }
}
if {[llength $empty_groups]} {
    lappend failures "no path in [join $empty_groups {, }]"
}
if {[llength $failures]} {
    fail "$mode $corner: [join $failures {, }]"
}
say [format "PASS %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
    [dict get $worst_slack setup] [dict get $worst_slack hold]]
