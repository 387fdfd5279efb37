# Engine functional ECO: the base's port order in a DEF
#
# The DEF writer lists the supply pins first, and the routes of the ECO read their layout from
# DEF, so their databases, and the abstract LEF written from the last of them, would list VDD
# and VSS first where the base lists them last. The PINS section is written back in the
# database's order of ports.
proc reorder_def_pins {file order} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "eco_def: no PINS section in $file"
    }
    set header_end [string first \n $text [expr {$start + 1}]]
    set body [string range $text [expr {$header_end + 1}] $end]
    set entries {}
    foreach entry [lrange [split [string map [list "\n    - " "\u0001"] "\n$body"] \u0001] 1 end] {
        set name [lindex [split $entry] 0]
        dict set entries $name "    - [string trimright $entry \n]\n"
    }
    if {[dict size $entries] != [llength $order]} {
        error "eco_def: $file has [dict size $entries] pins, the database [llength $order]"
    }
    set sorted ""
    foreach name $order {
        if {![dict exists $entries $name]} {
            error "eco_def: port $name is not in the PINS section of $file"
        }
        append sorted [dict get $entries $name]
    }
    set channel [open $file w]
    puts -nonewline $channel [string range $text 0 $header_end]
    puts -nonewline $channel $sorted
    puts -nonewline $channel [string range $text [expr {$end + 1}] end]
    close $channel
}
