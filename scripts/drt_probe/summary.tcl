# Usage: tclsh scripts/drt_probe/summary.tcl [PROBE_FOLDER]
set probe [expr {$argc ? [lindex $argv 0] : "build/drt-probe"}]

proc fail {message} {
  puts stderr "summary: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ONE RUN
# Returns wall time, iteration cpu and elapsed time, peak memory, total
# violations and the violations of each layer, largest first.
proc read_run {folder} {
  set log [read_text $folder/route.log]
  set times [read_text $folder/time.txt]
  if {[string match "*Start 1st optimization iteration*" $log]} {
    fail "$folder ran more than iteration 0"
  }
  if {![regexp {Start 0th optimization iteration.*?Number of violations = (\d+)\.\n(.*?)\n\[INFO DRT-0267\] cpu time = (\S+), elapsed time = (\S+),} \
      $log -> total table cpu elapsed]} {
    fail "$folder/route.log has no finished iteration 0"
  }
  if {![regexp {Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)} $times -> wall]} {
    fail "$folder/time.txt has no wall time"
  }
  if {![regexp {Maximum resident set size \(kbytes\): (\d+)} $times -> peak]} {
    fail "$folder/time.txt has no peak memory"
  }

  # Markers that name a supply net among their sources touch the grid.
  set markers [read_text $folder/drc.rpt]
  set marker_count [regexp -all {violation type:} $markers]
  set grid_count [regexp -all -line {^\s*srcs:.*net:(VDD|VSS)\M} $markers]
  if {$marker_count != $total} {
    fail "$folder/drc.rpt holds $marker_count markers, the log $total"
  }

  set lines [split $table "\n"]
  set layers [lrange [lindex $lines 0] 1 end]
  set by_layer [dict create]
  set by_type [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(.*?)\s+((?:\d+\s*)+)$} $line -> type counts]} {
      fail "unread table line in $folder/route.log: $line"
    }
    foreach layer $layers count $counts {
      dict incr by_layer $layer $count
      dict incr by_type "[string trim $type] $layer" $count
    }
  }
  set layer_list [lmap {layer count} [lsort -stride 2 -index 1 -integer -decreasing $by_layer] {
    if {$count == 0} continue
    format "%s %d" $layer $count
  }]
  set type_list [lmap {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_type] 0 7] {
    format "%s %d" $key $count
  }]
  return [list $wall $cpu $elapsed [expr {$peak / 1024}] $total $grid_count [join $layer_list ", "] [join $type_list ", "]]
}

# ALL RUNS
set runs [lsort [glob -nocomplain -directory $probe -type f */*/time.txt]]
if {![llength $runs]} {
  fail "no runs under $probe"
}
puts [format "%-6s %-16s %8s %9s %9s %8s %6s %5s  %s" window variant wall iter_cpu iter_wall peak_MB total grid "by layer"]
set types {}
foreach path $runs {
  set folder [file dirname $path]
  set variant [file tail $folder]
  set window [file tail [file dirname $folder]]
  lassign [read_run $folder] wall cpu elapsed peak total grid layers top
  puts [format "%-6s %-16s %8s %9s %9s %8d %6d %5d  %s" $window $variant $wall $cpu $elapsed $peak $total $grid $layers]
  lappend types "$window $variant: $top"
}
puts ""
puts "largest classes (type, layer, count)"
puts [join $types "\n"]
