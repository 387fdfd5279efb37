# Register clock check

proc say {message} {
    puts "check_clocks: $message"
    flush stdout
}

proc fail {message} {
    say "FAIL $message"
    exit 1
}

# Read the settings
foreach name {CLOCKS_LEVEL CLOCKS_MODE CLOCKS_NETLIST CLOCKS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(CLOCKS_LEVEL)
set mode $::env(CLOCKS_MODE)
set netlist $::env(CLOCKS_NETLIST)
set sdc $::env(CLOCKS_SDC)
if {$level ni {bfn_tile bfn_engine}} {
    fail "CLOCKS_LEVEL must be bfn_tile or bfn_engine, not $level"
}
if {$mode ni {func shift}} {
    fail "CLOCKS_MODE must be func or shift, not $mode"
}
if {[info exists ::env(FLOW_HOME)]} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
    set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}

# List the Liberty of the slow corner
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Add the SRAMs and the tile view at the engine
# The tile is read as the macro that the engine's sign-off times, so its clock pin is checked
# here and its own registers by the tile's check.
if {$level eq "bfn_engine"} {
    foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        lappend libs $lib_dir/$sram.lib
    }
    if {![info exists ::env(CLOCKS_TILE_LIB)] || $::env(CLOCKS_TILE_LIB) eq ""} {
        fail "CLOCKS_TILE_LIB is not set"
    }
    lappend libs $::env(CLOCKS_TILE_LIB)
}

# Check every input before reading any
foreach file [concat $libs [list $netlist $sdc]] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
say "$level, $mode mode"
foreach file [list $netlist $sdc] {
    say "reading $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]"
}

# Read the cells and link the level
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF -resistance kOhm -voltage V -current mA -power pW -distance um
read_verilog $netlist
if {[catch {link_design $level} linked] || !$linked} {
    fail "$level does not link: $linked"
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
say "linked [sta::network_leaf_instance_count] cells"

# Read the mode's constraints
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}
if {![llength [all_clocks]]} {
    fail "$sdc creates no clock"
}
say "read $sdc, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

# Find the clock pins of each cell and the edges that they are checked on
# A cell's clock pins are the reference pins of its setup, hold, recovery and removal checks.
# This takes in flops, latches, clock gates, the SRAMs and the tile view alike.
proc clock_ports {cell} {
    global cell_clock_ports
    set name [get_name $cell]
    if {![info exists cell_clock_ports($name)]} {
        set ports {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set role] ni {setup hold recovery removal}} {
                continue
            }
            set port [get_name [$arc_set from]]
            foreach arc [$arc_set timing_arcs] {
                dict lappend ports $port [$arc from_edge_name]
            }
        }
        set cell_clock_ports($name) [dict map {port edges} $ports {lsort -unique $edges}]
    }
    return $cell_clock_ports($name)
}

# Group the clock pins by kind
set clock_pins {}
array set kinds {register 0 gate 0 macro 0}
foreach inst [sta::network_leaf_instances] {
    set cell [[$inst cell] liberty_cell]
    set ports [clock_ports $cell]
    if {![dict size $ports]} {
        continue
    }
    set cell_name [get_name $cell]
    if {[string match ICG* $cell_name]} {
        set kind gate
    } elseif {[string match {*_ASAP7_*} $cell_name]} {
        set kind register
    } else {
        set kind macro
    }
    dict for {port edges} $ports {
        lappend clock_pins [$inst find_pin $port] $kind $edges
        incr kinds($kind)
    }
}
set checked [expr {[llength $clock_pins] / 3}]
if {$checked == 0} {
    fail "no clock pin found in $level"
}
say "$checked clock pins: $kinds(register) of registers, $kinds(gate) of clock gates, $kinds(macro) of macros"

# Look for a clock edge at each clock pin
# A pin counts as clocked only where a clock arrives with every edge that its checks use.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the registers behind
# it still show the clock in their clocks property while no check is timed at them.
# A clock path's tag reads "(clock ideal)" or "(clock prop)", which a data arrival at the
# same pin lacks.
sta::find_timing_cmd 1
proc clock_edge_arrives {vertex edge} {
    set iterator [$vertex path_iterator $edge max]
    set found 0
    while {!$found && [$iterator has_next]} {
        set path [$iterator next]
        if {[string match {*(clock *} [$path tag]]} {
            set found 1
        }
    }
    $iterator finish
    return $found
}
set unclocked {}
array set unclocked_kinds {register 0 gate 0 macro 0}
foreach {pin kind edges} $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set missing {}
    foreach edge $edges {
        if {![clock_edge_arrives $vertex $edge]} {
            lappend missing $edge
        }
    }
    if {[llength $missing]} {
        incr unclocked_kinds($kind)
        lappend unclocked "[get_full_name $pin] ([get_name [[$pin instance] cell]], no [join $missing { or }])"
    }
}

# Give the verdict
set count [llength $unclocked]
say "$level $mode: $checked clock pins checked, $count unclocked"
if {$count} {
    say "unclocked: $unclocked_kinds(register) of registers, $unclocked_kinds(gate) of clock gates, $unclocked_kinds(macro) of macros"
    foreach line [lrange $unclocked 0 9] {
        say "  unclocked $line"
    }
    fail "$level $mode: $count of $checked clock pins have no clock"
}
say "PASS $level $mode: every one of $checked clock pins is clocked"
