# Tile outline check

# Report a failure and stop
proc fail {message} {
    puts "check_outline: FAIL $message"
    exit 1
}

# Read the database
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    fail "CHECK_DB does not name a database (CHECK_DB=final.odb openroad -exit scripts/check_outline.tcl)"
}
set db_file $::env(CHECK_DB)
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}
set units [$block getDbUnitsPerMicron]
puts "check_outline: $db_file"

# Measure the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} {
    fail "$db_file has no core area"
}

# Sum the cells and taps, without fill
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {$unplaced} {
    fail "$unplaced cells are not placed"
}

# Hold utilisation and aspect ratio to their bands
# The outline is sized so that the routed cells and taps fill 58 % of the core. A routed tile
# outside 57 to 59 % no longer matches the outline it was sized for, and the outline must be
# derived again from the measured area. The aspect ratio is the plan's 1.5 : 1, within the die
# grid's rounding.
set utilisation [expr {100.0 * $cell_area / $core_area}]
set aspect [expr {$width / $height}]
set failures {}
if {$utilisation < 57.0 || $utilisation > 59.0} {
    lappend failures [format "utilisation %.1f %% outside 57 to 59 %%" $utilisation]
}
if {$aspect < 1.45 || $aspect > 1.55} {
    lappend failures [format "aspect ratio %.3f outside 1.45 to 1.55" $aspect]
}

# Give the verdict
set figures [format "die %.3f x %.3f um, aspect %.3f, utilisation %.1f %% (%.1f of %.1f um2)" \
    $width $height $aspect $utilisation $cell_area $core_area]
if {[llength $failures]} {
    fail "[join $failures {, }]: $figures"
}
puts "check_outline: PASS $figures"
