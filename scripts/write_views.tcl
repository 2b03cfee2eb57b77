source flow/lib/flow.tcl
source flow/lib/extract.tcl
source scripts/port_slacks.tcl

set database [flow::env VIEWS_DATABASE]
set out [flow::env VIEWS_OUT]
set step [flow::env VIEWS_STEP]
flow::require $database
file mkdir $out $out/timing
if {![regexp {^(?:(func|shift)_)?(SS|FF)$} $step -> mode corner]} {
  set mode ""
  set corner ""
  if {$step ni {abstract parasitics func shift}} {
    utl::error FLW 91 "VIEWS_STEP must be abstract, parasitics, SS, FF, func, shift or a mode and corner such as func_SS, not $step"
  }
}

# Every text view begins with a comment that names the database by its
# hash, which the view check compares with the manifest.
set hash [lindex [exec sha256sum $database] 0]
set origin "written from $database sha256 $hash"

proc stamp_view {path comment} {
  set target [open $path w]
  puts $target [format $comment $::origin]
  set source [open $path.partial r]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  fcopy $source $target
  close $source
  close $target
  file delete $path.partial
  puts "views: wrote $path"
}

# The commands of an SDC file, one element each, with a command that
# continues over several lines kept whole.
proc sdc_commands {path} {
  set source [open $path r]
  set commands {}
  set pending ""
  foreach line [split [read $source] "\n"] {
    append pending $line
    if {[string index $line end] eq "\\"} {
      append pending "\n"
      continue
    }
    lappend commands $pending
    set pending ""
  }
  close $source
  return $commands
}

# SDC VIEWS
# Each mode's view is the flow's SDC as written at SS, with one reference
# register for each clock in place of the register that each corner picks
# on its own. The reference is the register whose clock arrival, early and
# late, lies nearest the picked register's at both corners. Apart from the
# reference pins the two corners' SDCs must be the same.
if {$step in {func shift}} {
  set flow_pins [dict create SS {} FF {}]
  set arrivals [dict create]
  set drafts [dict create]
  foreach corner {SS FF} {
    set draft $out/timing/${step}_$corner.sdc
    set table $out/timing/${step}_$corner.arrivals
    flow::require $draft $table
    set normal {}
    foreach command [sdc_commands $draft] {
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} {
          utl::error FLW 94 "$draft: a reference pin without a clock in: $command"
        }
        if {[dict exists $flow_pins $corner $clock] && [dict get $flow_pins $corner $clock] ne $pin} {
          utl::error FLW 95 "$draft: $clock has more than one reference pin"
        }
        dict set flow_pins $corner $clock $pin
        set command [string map [list "\{$pin\}" "\{reference of $clock\}"] $command]
      }
      lappend normal $command
    }
    dict set drafts $corner $normal
    set source [open $table r]
    foreach line [split [string trim [read $source]] "\n"] {
      lassign [split $line " "] clock pin late early
      dict set arrivals $corner $clock $pin [list $late $early]
    }
    close $source
  }
  if {[dict get $drafts SS] ne [dict get $drafts FF]} {
    foreach ss [dict get $drafts SS] ff [dict get $drafts FF] {
      if {$ss ne $ff} {
        utl::error FLW 96 "the SS and FF SDCs of $step differ beyond their reference pins, at SS: $ss, at FF: $ff"
      }
    }
  }

  set text [join [dict get $drafts SS] "\n"]
  dict for {clock pin} [dict get $flow_pins SS] {
    set best ""
    foreach candidate [lsort [dict keys [dict get $arrivals SS $clock]]] {
      if {![dict exists $arrivals FF $clock $candidate]} {
        continue
      }
      set off 0.0
      foreach corner {SS FF} {
        set picked [dict get $flow_pins $corner $clock]
        if {![dict exists $arrivals $corner $clock $picked]} {
          utl::error FLW 97 "the $corner arrivals of $step lack $clock's reference $picked"
        }
        foreach value [dict get $arrivals $corner $clock $candidate] base [dict get $arrivals $corner $clock $picked] {
          set off [expr {max($off, abs($value - $base))}]
        }
      }
      if {$best eq "" || $off < $best_off} {
        set best $candidate
        set best_off $off
      }
    }
    if {$best eq ""} {
      utl::error FLW 98 "no register of $clock has arrivals at both corners"
    }
    puts [format "views: %s %s counts from %s, within %.3f ps of the flow's %s at SS and %s at FF" \
      $step $clock $best $best_off $pin [dict get $flow_pins FF $clock]]
    set text [string map [list "\{reference of $clock\}" "\{$best\}"] $text]
  }

  # The first two commands are current_design and set_units.
  set lines [split $text "\n"]
  set design [lindex [lindex $lines 0] 1]
  set note {
# Port delays count from the clock pin of one register for each clock, in
# place of the mean clock arrival at the registers. It is the register whose
# arrival is nearest, at both SS and FF, to that of the register nearest the
# mean at each corner.}
  if {[dict size [dict get $flow_pins SS]]} {
    set lines [linsert $lines 2 {*}[split $note "\n"]]
  }
  set view [open $out/${design}_$step.sdc.partial w]
  puts $view [join $lines "\n"]
  close $view
  stamp_view $out/${design}_$step.sdc {# %s}

  # The timing models are written without the port drivers, because the
  # parent's own drivers replace them.
  if {$step eq "func"} {
    set kept [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
    if {[llength $kept] == [llength $lines]} {
      utl::error FLW 90 "the functional SDC view sets no port driver"
    }
    set model [open $out/${design}_model.sdc.partial w]
    puts $model "# Port drivers are left out, since the parent's own drivers replace them."
    puts $model [join $kept "\n"]
    close $model
    stamp_view $out/${design}_model.sdc {# %s}
  }
  exit
}

# LIBERTY
# One corner a session, because with several corners loaded a fast model
# takes the slow corner's clock-to-output, and the kit's fast RVT library
# has arcs that a session with both corners drops.
if {$corner ne ""} {
  set kit [flow::env KIT_DIR build/kit]
  flow::require $kit/lib/$corner.list
  set files [split [string trim [read [open $kit/lib/$corner.list]]] "\n"]
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    lappend files $kit/lib/$macro.lib
  }
  foreach file $files {
    flow::require $file
    read_liberty $file
  }
}

read_db $database
set design [[ord::get_db_block] getName]

# ABSTRACT AND NETLIST
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.partial
  stamp_view $out/$design.lef {# %s}

  set removed {TAPCELL_ASAP7_75t_L}
  foreach flavour {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend removed ${name}_ASAP7_75t_$flavour
    }
  }
  write_verilog -remove_cells $removed $out/$design.v.partial
  stamp_view $out/$design.v {// %s}

  # The GDS holds no comment, so its cells are counted here for the check to
  # compare with the stream.
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set record [open $out/$design.cells.partial w]
  foreach master [lsort [dict keys $counts]] {
    puts $record "$master [dict get $counts $master]"
  }
  close $record
  stamp_view $out/$design.cells {# %s}
  exit
}

# PARASITICS
# The technology LEF has no cut resistance. The platform's values, in ohms,
# are set as sign-off sets them, so that this SPEF equals the one that timing
# is signed off with. The database is not written again, since extraction
# drops the router's patches. One rule set serves both corners, so the FF
# view is a copy of the SS one.
if {$step eq "parasitics"} {
  set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules [flow::env VIEWS_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
  flow::require $rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/${design}_SS.spef.partial
  file copy -force $out/${design}_SS.spef.partial $out/${design}_FF.spef.partial
  foreach corner {SS FF} {
    stamp_view $out/${design}_$corner.spef {// %s}
  }
  exit
}

set spef $out/${design}_$corner.spef
flow::require $spef

# CONSTRAINTS AS THE FLOW READS THEM
# The SPEF, the mode's constraints with the tree built, and the SPEF again,
# as in the flow's timing. The constraints are evaluated one section at a
# time, with the SDC written after each, so that every written command is
# filed under the section, and so the comments, that gave it.
if {$mode ne ""} {
  flow::unique_net_names
  set sdc constraints/${design}_$mode.sdc
  flow::require $sdc
  set sections {}
  set comments {}
  set script ""
  set source [open $sdc r]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^# [A-Z0-9][A-Z0-9_ -]*( \(.*\))?$} $line]} {
      lappend sections [list $comments $script]
      set comments {}
      set script ""
    }
    if {[string match "#*" $line]} {
      lappend comments $line
    }
    append script $line "\n"
  }
  close $source
  lappend sections [list $comments $script]

  read_spef $spef
  set ::clock_tree_built 1
  set snapshot $out/timing/$step.snapshot
  set origins [dict create]
  set index 0
  foreach section $sections {
    lassign $section comments script
    if {![info complete $script]} {
      utl::error FLW 99 "$sdc: the section [lindex $comments 0] ends inside a command"
    }
    uplevel #0 $script
    write_sdc -no_timestamp -digits 3 $snapshot
    set written {}
    foreach command [sdc_commands $snapshot] {
      if {$command eq "" || [string match "#*" $command] || [string match "current_design *" $command]} {
        continue
      }
      lappend written $command
      if {![dict exists $origins $command]} {
        dict set origins $command $index
      }
    }
    incr index
  }
  file delete $snapshot
  read_spef $spef
  flow::check_annotation

  set table [open $out/timing/$step.ports w]
  puts $table "# $origin"
  foreach row [views::port_slacks] {
    puts $table [join $row " "]
  }
  close $table

  # Runs of one command are sorted, since the order in which the timer
  # writes a library's cells changes from session to session.
  set draft [open $out/timing/$step.sdc w]
  puts $draft "current_design $design"
  puts $draft "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
  set index 0
  foreach section $sections {
    set commands {}
    foreach command $written {
      if {[dict get $origins $command] == $index} {
        lappend commands $command
      }
    }
    incr index
    if {![llength $commands]} {
      continue
    }
    puts $draft ""
    foreach comment [lindex $section 0] {
      puts $draft $comment
    }
    set run {}
    foreach command [concat $commands {{}}] {
      if {[llength $run] && [regexp -inline {^\S*} $command] ne [regexp -inline {^\S*} [lindex $run 0]]} {
        puts $draft [join [lsort -dictionary $run] "\n"]
        set run {}
      }
      lappend run $command
    }
  }
  close $draft

  set table [open $out/timing/$step.arrivals w]
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      puts $table "[get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
  close $table
  puts "views: wrote $out/timing/$step.ports, .sdc and .arrivals"
  exit
}

# TIMING MODEL
# The model starts at the block's ports, so the source latency is left to the
# parent.
read_spef $spef
flow::require $out/${design}_model.sdc
read_sdc $out/${design}_model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib.partial

# The model lists the supply pins as plain inputs. They are rewritten as
# pg_pin groups at the corner's voltage, so that a parent neither times them
# nor takes them for signals.
set model [open $out/${design}_$step.lib.partial r]
set text [read $model]
close $model
if {![regexp {\n(\s*nom_voltage\s*:\s*([0-9.]+);\n)} $text -> voltage_line voltage]} {
  utl::error FLW 92 "the $step model has no nom_voltage"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
  set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text $pg_pin text] != 1} {
    utl::error FLW 93 "the $step model has no plain pin group $name"
  }
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
set text [string map [list $voltage_line "$voltage_line$maps"] $text]
set model [open $out/${design}_$step.lib.partial w]
puts -nonewline $model $text
close $model
stamp_view $out/${design}_$step.lib {/* %s */}
