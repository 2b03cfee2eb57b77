source flow/lib/flow.tcl
read_db [flow::env SOURCE]

# The clock pin of one spare flop of the first group is moved to the net of
# the data input in_valid, which is neither its tie net nor a clock leaf.
set block [ord::get_db_block]
set inst [$block findInst spare_g00_dff_0]
if {$inst eq "NULL"} {
  utl::error FLW 180 "spare_clock_data: the database has no spare_g00_dff_0"
}
set net [$block findNet in_valid]
if {$net eq "NULL"} {
  utl::error FLW 181 "spare_clock_data: the database has no net in_valid"
}
set iterm [$inst findITerm CLK]
set was [$iterm getNet]
$inst setDoNotTouch 0
if {$was ne "NULL"} {
  $was setDoNotTouch 0
}
$iterm disconnect
$iterm connect $net
$inst setDoNotTouch 1
if {$was ne "NULL"} {
  $was setDoNotTouch 1
}
puts "spare_clock_data: [$inst getName]/CLK moved from [expr {$was eq "NULL" ? "no net" : [$was getName]}] to [$net getName]"

write_db [flow::env TARGET]
