# ============================================================================
# hold_cells.tcl : top hold cells padded at SS, trimmed by setup
# ============================================================================

# Delay cells by size, shortest delay first. The hold repair draws on these.
set hold_cell_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Worst slack of the paths through a pin at one corner, in ps; a pin on no
# constrained path reads a large number.
proc pin_slack_at {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------------
# Padding at SS
# ----------------------------------------------------------------------------
# The hold repair aims one margin at every corner, and the fast corner binds
# it; at SS the top's worst hold then lies where the ends happen to fall. The
# ends under floor ps of hold at SS get one delay cell ahead of their pin, if
# setup through them keeps setup_floor ps at SS with the cell's delay taken.
# Returns the number of cells put in.
proc pad_hold_at_ss {floor setup_floor} {
  set added 0
  set paths [find_timing_paths -path_delay min -corner ss -slack_max $floor \
               -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set pin  [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      puts "hold pad at SS: $name is a port, left"
      continue
    }
    set setup [pin_slack_at $pin max ss]
    # One HB1xp67 costs up to about 30 ps at SS.
    if {$setup < $setup_floor + 30} {
      puts [format "hold pad at SS: %s left, setup %.2f ps" $name $setup]
      continue
    }
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
                -buffer_name hold_ss -net_name hold_ss_net]
    puts [format "hold pad at SS: %s (hold %.2f ps, setup %.2f ps) behind %s" \
            $name [get_property $path slack] $setup [get_full_name $cell]]
    incr added
  }
  return $added
}

# ----------------------------------------------------------------------------
# Trim by setup
# ----------------------------------------------------------------------------
# The hold repair keeps setup on the parasitics of the first detailed route,
# with its new cells' wires estimated. Once those are routed, an end can
# fall short of the setup kept. On each end under setup_floor ps at SS, each
# hold cell of the repair (named hold*) on its worst path is made one size
# smaller at a time, as long as every path through it keeps hold_floor ps of
# hold at SS and at FF. A smaller cell fits the larger one's place. Returns
# the list of {instance old_master new_master}.
proc trim_hold_cells {setup_floor hold_floor} {
  global hold_cell_sizes
  set changes {}
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_floor \
               -group_path_count 1000 -endpoint_path_count 1]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[^/]*)/Y$} $pin_name -> inst_name]
          && $inst_name ni $cells} {
        lappend cells $inst_name
      }
    }
  }
  foreach inst_name $cells {
    set inst   [get_cells $inst_name]
    set output [get_pins $inst_name/Y]
    set master [get_property $inst ref_name]
    if {![regexp {^(HB\d+xp67)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      puts "hold trim: $inst_name is a $master, left"
      continue
    }
    set index [lsearch $hold_cell_sizes $size]
    set kept  $master
    while {$index > 0} {
      incr index -1
      set smaller [lindex $hold_cell_sizes $index]_ASAP7_75t_$vt
      replace_cell $inst_name $smaller
      set hold_ss [pin_slack_at $output min ss]
      set hold_ff [pin_slack_at $output min ff]
      if {$hold_ss < $hold_floor || $hold_ff < $hold_floor} {
        replace_cell $inst_name $kept
        puts [format "hold trim: %s stays %s (as %s, hold %.2f ps at SS, %.2f ps at FF)" \
                $inst_name $kept $smaller $hold_ss $hold_ff]
        break
      }
      set kept $smaller
    }
    if {$kept ne $master} {
      puts [format "hold trim: %s %s to %s, hold %.2f ps at SS, %.2f ps at FF, setup %.2f ps" \
              $inst_name $master $kept [pin_slack_at $output min ss] \
              [pin_slack_at $output min ff] [pin_slack_at $output max ss]]
      lappend changes [list $inst_name $master $kept]
    }
  }
  return $changes
}
