# Engine functional ECO: the router's rule check on a routed change, every net regular
#
# Across the route (flow/bfn_engine/eco_route.tcl) the held nets are special wires, which the
# router checks against fewer rules: the third run's routes ended with no marker, and sign-off
# then found 58 rule violations and 4 shorts between routed and held wires. This session reads
# the route's database, where every net is regular again, and runs the router's own check over
# the die. The check also reports markers in the base's own layout (525, 357 of them end-of-line
# keep-outs), so only a marker that the base's check does not list counts. End-of-line
# keep-outs count as the other markers do: an earlier version left them out, since the base's
# route has 357 and passes sign-off's routing check, and sign-off's check of the sixth run then
# failed on one that this check had left out, between the two routed nets _03667_ and _13817_
# on M4. The nets of each counted marker between two or more nets
# go to the next route with those of earlier markers (round list, exit code 3, as in
# eco_route.tcl), and the held ones among them are given back. A marker within one routed net is the router's own: it is listed, and
# the stage goes on to sign-off, which judges it.

# With ECO_CHECK_BASE set, the session only checks the base's database and writes its report.

if {[info exists ::env(ECO_CHECK_BASE)] && $::env(ECO_CHECK_BASE) ne ""} {
    foreach name {ECO_CHECK_DB ECO_CHECK_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "eco_route_check: $name is not set"
        }
    }
    read_db $::env(ECO_CHECK_DB)
    file delete $::env(ECO_CHECK_REPORT)
    drt::check_drc -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_base_check
    set category [[ord::get_db_block] findMarkerCategory eco_base_check]
    if {$category eq "NULL" || ![file readable $::env(ECO_CHECK_REPORT)]} {
        error "eco_route_check: the router's check of the base wrote no markers or no report"
    }
    puts "eco_route_check: the base has [$category getMarkerCount] markers"
    exit 0
}

foreach name {ECO_ROUTE_NAME ECO_ROUTE_DB ECO_ROUTE_RELEASE ECO_ROUTE_ATTEMPT ECO_ROUTE_OUTPUT_DIR ECO_CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route_check: $name is not set"
    }
}
set output_dir $::env(ECO_ROUTE_OUTPUT_DIR)
set name_of_route $::env(ECO_ROUTE_NAME)
set routed_list [file join $output_dir ${name_of_route}_nets.txt]
foreach file [list $::env(ECO_ROUTE_DB) $::env(ECO_ROUTE_RELEASE) $routed_list $::env(ECO_CHECK_REPORT)] {
    if {![file readable $file]} {
        error "eco_route_check: no file $file"
    }
}

# A marker as its type, sources, box and layer
proc marker_entries {text} {
    set entries {}
    foreach entry [lrange [split [string map [list "violation type:" \u0001] $text] \u0001] 1 end] {
        set type [string trim [lindex [split $entry \n] 0]]
        if {![regexp {srcs:([^\n]*)} $entry -> sources] || ![regexp {bbox = (\([^)]*\) - \([^)]*\) on Layer \S+)} $entry -> where]} {
            error "eco_route_check: unparsed marker: [string range $entry 0 200]"
        }
        lappend entries [list $type [lsort [regexp -all -inline {\S+} $sources]] $where]
    }
    return $entries
}
set channel [open $::env(ECO_CHECK_REPORT) r]
set base_markers {}
foreach entry [marker_entries [read $channel]] {
    dict set base_markers $entry 1
}
close $channel
if {![dict size $base_markers]} {
    error "eco_route_check: the base's report $::env(ECO_CHECK_REPORT) lists no marker"
}

# The most held nets that may be given back to the router, as in eco_route.tcl
set max_rerouted 400

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set start [clock seconds]

# The nets that this route routed
set routed {}
set channel [open $routed_list r]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $channel
set released {}
set channel [open $::env(ECO_ROUTE_RELEASE) r]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set released $name 1
    }
}
close $channel

# Check the whole die
set report [file join $output_dir ${name_of_route}_check_$::env(ECO_ROUTE_ATTEMPT).rpt]
file delete $report
drt::check_drc -output_file $report -marker_name eco_route_check
set category [$block findMarkerCategory eco_route_check]
if {$category eq "NULL" || ![file readable $report]} {
    error "eco_route_check: the router's check wrote no markers or no report $report"
}
set channel [open $report r]
set text [read $channel]
close $channel
set markers [regexp -all -line {^violation type} $text]
if {$markers != [$category getMarkerCount]} {
    error "eco_route_check: $report lists $markers violations, the database [$category getMarkerCount]"
}
puts "eco_route_check: $markers markers over the die, [expr {[clock seconds] - $start}] s"

# Name the nets in each marker that the base does not have
set give_back {}
set next_round {}
set own_markers 0
set new_markers 0
foreach entry [marker_entries $text] {
    if {[dict exists $base_markers $entry]} {
        continue
    }
    incr new_markers
    lassign $entry type sources where
    set nets {}
    foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco_route_check: net $name of a marker is not in the database"
        }
        if {![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    puts "eco_route_check: $type: [join $sources {, }] at $where"
    if {[llength $sources] == 1 && [llength $nets] == 1 && [dict exists $routed [lindex $nets 0]]} {
        incr own_markers
        continue
    }
    if {![llength $nets]} {
        error "eco_route_check: a marker names no signal net: $type [join $sources {, }] at $where"
    }
    foreach name $nets {
        dict set next_round $name 1
        if {![dict exists $routed $name]} {
            dict set give_back $name 1
        }
    }
}
puts "eco_route_check: $new_markers markers that the base's check does not list, $own_markers of them within one routed net"
if {[dict size $next_round]} {
    set total [expr {[dict size $released] + [dict size $give_back]}]
    if {$total > $max_rerouted} {
        error "eco_route_check: $total nets given back to the router, over $max_rerouted"
    }
    set channel [open $::env(ECO_ROUTE_RELEASE) a]
    foreach name [dict keys $give_back] {
        puts "eco_route_check: $name given back to the router"
        puts $channel $name
    }
    close $channel
    # The rounds accumulate: a net of an earlier round's markers is routed again with the new
    # ones, since a marker otherwise moves between two held neighbours (net7153 against
    # _03747_ and _13719_ in turn in the sixth run).
    set round_list [file join $output_dir ${name_of_route}_round.txt]
    if {[file readable $round_list]} {
        set channel [open $round_list r]
        foreach name [split [read $channel] \n] {
            if {$name ne ""} {
                dict set next_round $name 1
            }
        }
        close $channel
    }
    set channel [open $round_list w]
    puts $channel [join [lsort [dict keys $next_round]] \n]
    close $channel
    puts "eco_route_check: route again with the [dict size $next_round] nets of this and earlier markers, [dict size $give_back] more held nets given back, $total in all"
    exit 3
}
if {$own_markers} {
    puts "eco_route_check: PASS but for $own_markers markers within one routed net, see $report"
} else {
    puts "eco_route_check: PASS, no marker beyond the base's"
}
