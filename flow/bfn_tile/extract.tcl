# Matrix tile parasitic extraction

source flow/common/kit.tcl
set source_db $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
open_stage $source_db

# Extract with the kit's rules
# This runs in a session of its own because extraction drops the router's patches from the
# database in memory, and no database may be written after it.
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef

# Date the SPEF by its source
# write_spef stamps the time of writing, so two extractions of one layout would differ. The
# header takes the commit's time instead (SOURCE_DATE_EPOCH, from the Makefile).
set channel [open $spef r]
set text [read $channel]
close $channel
set date [clock format $::env(SOURCE_DATE_EPOCH) -format "%H:%M:%S %A %B %d, %Y" -gmt 1]
if {![regsub -line {^\*DATE .*$} $text "*DATE \"$date\"" text]} {
    puts "extract: FAIL no *DATE line in $spef"
    exit 1
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
puts "extract: wrote $spef from $source_db"
