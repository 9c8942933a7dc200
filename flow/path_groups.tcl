# worst setup path of each group at the slow corner, one line a group: paths from an input port by the port's
# name, paths to an output port by the port's name, and paths between registers by the unit of the endpoint
proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc unit_of {pin_name} {
  set unit [lindex [split $pin_name .] 0]
  return [expr {[string match u_* $unit] ? $unit : "top"}]
}

proc report_path_groups {file} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet $start_name]]} {
      set group "from [port_base $start_name]"
    } elseif {[llength [get_ports -quiet $end_name]]} {
      set group "to [port_base $end_name]"
    } else {
      set group "in [unit_of $end_name]"
    }
    if {![dict exists $worst $group]} {
      dict set worst $group [list [get_property $path slack] $start_name $end_name]
    }
  }
  set channel [open $file w]
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slack start_name end_name
    puts $channel [format "%-28s %9.1f  %s -> %s" $group $slack $start_name $end_name]
  }
  close $channel
}
