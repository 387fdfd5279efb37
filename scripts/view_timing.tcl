# Engine timing on the tile's views

proc say {message} {
    puts "view_timing: $message"
    flush stdout
}

proc fail {message} {
    say "FAIL $message"
    exit 1
}

# Read the settings
foreach name {VIEW_MODE VIEW_CORNER VIEW_SDC VIEW_ENGINE_NETLIST VIEW_ENGINE_SPEF VIEW_TILE_LIB VIEW_FLAT VIEW_TOLERANCE VIEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$mode ni {func shift}} {
    fail "VIEW_MODE must be func or shift, not $mode"
}
if {$corner ni {SS FF}} {
    fail "VIEW_CORNER must be SS or FF, not $corner"
}
set sdc $::env(VIEW_SDC)
set engine_netlist $::env(VIEW_ENGINE_NETLIST)
set engine_spef $::env(VIEW_ENGINE_SPEF)
set tile_lib $::env(VIEW_TILE_LIB)
set flat_files $::env(VIEW_FLAT)
set tolerance $::env(VIEW_TOLERANCE)
set out $::env(VIEW_OUT)
if {[info exists ::env(FLOW_HOME)]} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
    set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}

# List the Liberty of the corner
# The kit's cells come first, so that the session's units are their ps and fF.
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
lappend libs $tile_lib

# Check every input before reading any
file mkdir $out
file delete $out/summary.txt $out/rows.csv $out/paths.rpt
foreach file [concat $libs $flat_files [list $sdc $engine_netlist $engine_spef]] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
say "$mode mode, $corner corner, tile view [file tail $tile_lib]"

# Read the flat record of this mode and corner
# Each line holds mode, corner, check, group, slack and the path.
set flat {}
foreach file $flat_files {
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(func|shift)\s+(SS|FF)\s+(setup|hold)\s+(\S+)\s+(-?[0-9.]+)\s} $line -> m c check group slack]
                && $m eq $mode && $c eq $corner} {
            dict set flat $check $group $slack
        }
    }
    close $channel
}
set groups {boundary psum operands scaling}
foreach check {setup hold} {
    foreach group $groups {
        if {![dict exists $flat $check $group]} {
            fail "no flat $check figure for $group in $flat_files"
        }
    }
}

# Read the cells and link the hand-off netlist
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
read_verilog $engine_netlist
if {![link_design bfn_engine]} {
    fail "bfn_engine does not link"
}
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
    if {[[$inst cell] liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $inst]
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] black boxes after linking: [join [lrange $black_boxes 0 9] {, }]"
}
set tiles [get_cells -filter "ref_name == bfn_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] instances of bfn_tile, not 8"
}
read_spef $engine_spef
say "linked [sta::network_leaf_instance_count] cells with [llength $tiles] tiles as views"

# Read the hand-off constraints
# The file must stand alone, so any warning while reading it, such as a reference pin that is
# not found, fails the run.
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $messages found]} {
    fail "reading $sdc: $found"
}
say "read $sdc"

# Hold the scan flops' SE high in place of the scan_en port
# The flat record does the same, since OpenSTA passes no rising edge through an ICG whose SE is
# held at 1. The tile's views stay in their functional timing, which is all they hold.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    say "SE held high on [llength $scan_enables] scan flops instead of scan_en"
}

# Find the worst path of a group, as {slack startpoint endpoint}, or {} where there is none
proc worst_path {delay arguments} {
    set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Name the groups of the flat record at the tile pins
# A tile view launches from its clock pin and checks at its input pins, so each group ends or
# starts at the pins that its flat paths cross.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set classes [list \
    boundary,in [list -to $tile_inputs] \
    boundary,out [list -through $tile_outputs] \
    psum [list -through [get_pins u_tile_*/psum_out*] -to [get_pins u_tile_*/psum_in*]] \
    operands [list -to [get_pins {u_tile_*/beam_in* u_tile_*/weight_in*}]] \
    scaling [list -through [get_pins {u_tile_r0_c3/psum_out* u_tile_r1_c3/psum_out*}]]]

# Find the worst setup and hold path of each group
set found {}
foreach {name arguments} $classes {
    set group [lindex [split $name ,] 0]
    foreach {delay check} {max setup min hold} {
        set worst [worst_path $delay $arguments]
        if {![llength $worst]} {
            continue
        }
        if {![dict exists $found $check $group] || [lindex $worst 0] < [lindex [dict get $found $check $group] 0]} {
            dict set found $check $group $worst
            set channel [open $out/paths.rpt a]
            puts $channel "\n$check, $name\n"
            close $channel
            sta::redirect_file_append_begin $out/paths.rpt
            report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -fields {slew cap}
            sta::redirect_file_end
        }
    }
}

# Compare each group with the flat record
set summary [open $out/summary.txt w]
set rows [open $out/rows.csv w]
set differ {}
foreach check {setup hold} {
    foreach group $groups {
        set flat_slack [dict get $flat $check $group]
        if {![dict exists $found $check $group]} {
            fail "no $check path in $group on the tile views"
        }
        lassign [dict get $found $check $group] slack startpoint endpoint
        set difference [expr {$slack - $flat_slack}]
        set verdict [expr {abs($difference) <= $tolerance ? "agrees" : ($difference > 0 ? "optimistic" : "pessimistic")}]
        if {$verdict ne "agrees"} {
            lappend differ [format "%s %s %+.1f ps" $check $group $difference]
        }
        set line [format "%-6s %-3s %-6s %-9s %8.1f %8.1f %+7.1f  %-11s %s -> %s" \
            $mode $corner $check $group $slack $flat_slack $difference $verdict $startpoint $endpoint]
        puts $summary $line
        say $line
        puts $rows [format "%s,%s,%s,%s,%.1f,%.1f,%+.1f,%s" $mode $corner $check $group $slack $flat_slack $difference $verdict]
    }
}
close $summary
close $rows

# Give the verdict
if {[llength $differ]} {
    fail "$mode $corner: [llength $differ] groups differ from the flat record by more than $tolerance ps: [join $differ {, }]"
}
say "PASS $mode $corner: every group within $tolerance ps of the flat record"
