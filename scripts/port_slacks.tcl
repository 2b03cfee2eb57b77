namespace eval views {}

# PORT SLACKS
# Rows of port, direction, and the worst setup and hold slack of the paths
# that start at an input or end at an output, in the session's time unit.
# A port that no timed path starts or ends at, a clock port among them,
# gets "none".
proc views::port_slacks {} {
  set rows {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output inout}} {
      continue
    }
    set row [list [get_full_name $port] $direction]
    foreach side {max min} {
      set paths {}
      if {$direction ne "output"} {
        lappend paths {*}[find_timing_paths -from $port -path_delay $side -group_path_count 1]
      }
      if {$direction ne "input"} {
        lappend paths {*}[find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      set worst none
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
    }
    lappend rows $row
  }
  return [lsort -dictionary -index 0 $rows]
}
