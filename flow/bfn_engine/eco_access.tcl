# Pin access of an ECO's new cells and their neighbours
#
# Sourced by eco_change.tcl, and by eco_access_negative.tcl, which shows the check failing. The
# router's pin access runs on the placed cells before any wire is taken up; a pin without an
# access point on a new cell or on a base cell within margin_um of one counts.

# A cell within margin (database units) of one of the new cells
proc eco_near_new_cell {inst new_cells margin} {
    set box [$inst getBBox]
    foreach new $new_cells {
        set new_box [$new getBBox]
        if {[$new_box xMax] >= [$box xMin] - $margin && [$new_box xMin] <= [$box xMax] + $margin
                && [$new_box yMax] >= [$box yMin] - $margin && [$new_box yMin] <= [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

# Run the router's pin access and count the pins without an access point at or beside the new
# cells (a list of instances); each is printed with the prefix given
proc eco_check_access {block new_cells margin_um prefix} {
    set margin [expr {$margin_um * [$block getDbUnitsPerMicron]}]
    utl::teeStringBegin
    pin_access -verbose 1
    set access_log [utl::teeStringEnd]
    set no_access 0
    set reported 0
    foreach line [split $access_log \n] {
        if {![regexp {(DRT-0073|DRT-1231|No access point|does not have access point)} $line]} {
            continue
        }
        incr reported
        if {[regexp {([^ ]+)/[^ /]+} $line -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [eco_near_new_cell $inst $new_cells $margin]} {
                puts "$prefix: $line"
                incr no_access
            }
        }
    }
    puts "$prefix: pin access reports $reported pins without access point, $no_access of them at or beside the new cells"
    return $no_access
}
