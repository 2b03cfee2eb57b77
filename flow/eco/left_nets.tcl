# THE NETS THAT THE ECO ROUTED
# Writes to LEFT_NETS_OUT the names in LEFT_NETS_IN (one a line: every net
# that a stage or held round of the ECO routed, scripts/eco.mk) that the
# database LEFT_DATABASE still holds, each once, so that the check of the
# stage LEFT MARKERS can look around them. A later repair can remove a net
# that an earlier stage routed.
source flow/lib/flow.tcl
set database [flow::env LEFT_DATABASE]
set names_in [flow::env LEFT_NETS_IN]
set names_out [flow::env LEFT_NETS_OUT]
flow::require $database $names_in
read_db $database
set block [ord::get_db_block]
set channel [open $names_in]
set names [split [string trim [read $channel]] "\n"]
close $channel
set kept [dict create]
set gone 0
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  dict set kept [$net getName] 1
}
if {[dict size $kept] == 0} {
  utl::error FLW 179 "left_nets: none of the nets in $names_in is in the database"
}
set channel [open $names_out w]
puts $channel [join [dict keys $kept] "\n"]
close $channel
puts "left_nets: [dict size $kept] nets, $gone names no longer in the database"
