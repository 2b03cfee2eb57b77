source flow/lib/flow.tcl
set database [flow::env BASE_DATABASE]
set output [flow::env BASE_CELLS]
flow::require $database
read_db $database

# Every instance with its cell, place, orientation and status, fill, taps
# and macros included, sorted by name. Equal lists mean equal base layers.
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
set channel [open $output w]
puts $channel [join [lsort $lines] "\n"]
close $channel
puts "base_cells: [llength $lines] instances of [file tail $database] in $output"
