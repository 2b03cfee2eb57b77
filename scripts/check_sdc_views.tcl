source scripts/port_slacks.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach name {VIEWS_FOLDER VIEWS_SESSION KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set folder $::env(VIEWS_FOLDER)
set session $::env(VIEWS_SESSION)
set kit $::env(KIT_DIR)
if {![regexp {^(func|shift)_(SS|FF)$} $session -> mode corner]} {
  puts "FAIL VIEWS_SESSION must be a mode and a corner such as func_SS, not $session"
  exit 1
}

# MANIFEST
set source [open $folder/manifest.txt r]
set manifest [read $source]
close $source
if {![regexp -line {^design (\S+)$} $manifest -> design]
    || ![regexp -line {^database_sha256 ([0-9a-f]{64})$} $manifest -> hash]} {
  puts "FAIL $folder/manifest.txt names no design or database sha256"
  exit 1
}

# VIEWS
# The corner's Liberty, as the flow reads it, and nothing else of the flow.
set files [split [string trim [read [open $kit/lib/$corner.list]]] "\n"]
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  lappend files $kit/lib/$macro.lib
}
foreach file $files {
  read_liberty $file
}
read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_$corner.spef

# A warning while the SDC view is read, such as a name that matches
# nothing, fails the check, since the timer drops that constraint.
set sdc ${design}_$mode.sdc
sta::redirect_string_begin
set status [catch {read_sdc $folder/$sdc} message]
set said [sta::redirect_string_end]
if {$status} {
  fail "$sdc: $message"
}
foreach line [split $said "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "$sdc: $line"
  }
}
set view [dict create]
foreach row [views::port_slacks] {
  dict set view [lindex $row 0] [lrange $row 1 end]
}

# FLOW
set flow [dict create]
set path $folder/timing/$session.ports
set source [open $path r]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
if {![regexp {^# written from \S+ sha256 ([0-9a-f]{64})$} [lindex $lines 0] -> flow_hash]} {
  fail "$path: its first line names no database"
} elseif {$flow_hash ne $hash} {
  fail "$path: written from a database with sha256 [string range $flow_hash 0 11],\
    the manifest names [string range $hash 0 11]"
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set slack {none|-?[0-9]+\.[0-9]+}
  if {![regexp "^(\\S+) (input|output|inout) ($slack) ($slack)\$" $line -> port direction setup hold]} {
    fail "$path:$number: unparsed line: $line"
    continue
  }
  dict set flow $port [list $direction $setup $hold]
}
if {![dict size $flow]} {
  fail "$path: no ports"
}

# COMPARISON
# Each port's worst setup and hold slack must agree within 1 ps.
set worst {setup {0.0 none} hold {0.0 none}}
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flow] [dict keys $view]]]] {
  if {![dict exists $view $port]} {
    fail "$session $port: in the flow's table, missing in the view's timing"
    continue
  }
  if {![dict exists $flow $port]} {
    fail "$session $port: in the view's timing, missing in the flow's table"
    continue
  }
  lassign [dict get $flow $port] flow_direction
  lassign [dict get $view $port] view_direction
  if {$flow_direction ne $view_direction} {
    fail "$session $port: $flow_direction in the flow, $view_direction in the views"
  }
  foreach side {setup hold} index {1 2} {
    set expected [lindex [dict get $flow $port] $index]
    set found [lindex [dict get $view $port] $index]
    if {$expected eq "none" || $found eq "none"} {
      if {$expected ne $found} {
        fail "$session $port $side: flow $expected, view $found"
      }
      continue
    }
    set difference [expr {abs($found - $expected)}]
    if {$difference > [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $difference $port]
    }
    if {$difference > 1.0} {
      fail [format "%s %s %s: flow %.3f ps, view %.3f ps" $session $port $side $expected $found]
    }
  }
}

set summary [format "%s: %d ports, worst setup difference %.3f ps (%s), worst hold difference %.3f ps (%s)" \
  $session [dict size $view] {*}[dict get $worst setup] {*}[dict get $worst hold]]
if {$failures} {
  puts "check_sdc_views: $failures failures in $folder, $summary"
  exit 1
}
puts "check_sdc_views: PASS $folder $summary"
exit 0
