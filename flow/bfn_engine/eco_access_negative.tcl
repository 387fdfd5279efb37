# Failing case of the ECO's pin-access check (eco_access.tcl)
#
# Reads the change's patched database, in which the new cells stand placed and no wire has been
# taken up, spoils the placement of one new cell (ECO_ACCESS_FAULT: covered by routing
# obstructions on M1 and M2, shifted off the placement grid by a third of a track, turned R90, or
# put on top of the nearest base cell of its width) and runs the check of the change stage. The
# check must find pins without an access point at that cell; the session exits 1 if it finds
# none. On the change of release 1.1 none of the four faults made the router's pin access report
# a pin without an access point (runs/eco_clip.rst), so this case fails: a listed miss.

foreach name {ECO_ACCESS_DB ECO_ACCESS_ADDED} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "eco_access_negative: $name is not set or not readable"
    }
}
source flow/bfn_engine/eco_access.tcl
read_db $::env(ECO_ACCESS_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The new cells, from the change stage's table
set new_cells {}
set channel [open $::env(ECO_ACCESS_ADDED) r]
foreach line [lrange [split [read $channel] \n] 1 end] {
    set name [lindex [split $line \t] 0]
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_access_negative: new cell $name is not in the database"
    }
    lappend new_cells $inst
}
close $channel
if {![llength $new_cells]} {
    error "eco_access_negative: no new cell in $::env(ECO_ACCESS_ADDED)"
}

# Spoil the first new cell, by name
set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] 0]
set fault $::env(ECO_ACCESS_FAULT)
switch $fault {
    cover {
        set box [$victim getBBox]
        foreach layer {M1 M2} {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    shift {
        # Off the placement grid by a third of a track
        lassign [$victim getLocation] x y
        $victim setLocation [expr {$x + 18}] $y
    }
    rotate {
        $victim setOrient R90
    }
    overlap {
        # On top of the nearest base cell of the same width
        lassign [$victim getLocation] x y
        set best ""
        set best_distance 1e18
        foreach inst [$block getInsts] {
            if {$inst in $new_cells || [[$inst getMaster] getWidth] != [[$victim getMaster] getWidth]
                    || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        $victim setLocation {*}[$best getLocation]
        $victim setOrient [$best getOrient]
        puts "eco_access_negative: on top of [$best getName]"
    }
    default {
        error "eco_access_negative: unknown fault $fault"
    }
}
puts "eco_access_negative: [$victim getName] ([[$victim getMaster] getName]) spoilt: $fault"

set no_access [eco_check_access $block $new_cells 5 eco_access_negative]
if {$no_access} {
    puts "PASS: the pin-access check failed as it must, $no_access pins without access point"
    exit 0
}
puts "FAIL: the pin-access check passed a new cell spoilt by $fault"
exit 1
