# ============================================================================
# scan.tcl : scan flop swap, chain stitching and reordering
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each plain flop is replaced by its scan twin under the same name, with its
# data, clock and output nets, and its scan enable on the given net. The
# twin's scan input stays open until the chains are stitched.
proc swap_scan_flops {scan_enable_net} {
  global scan_twins
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Scan flops of one clock, by the clock that the timer traces to them.
proc scan_flops_of_clock {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into one vertical strip a chain, each strip holding the same
# number of flops. A chain runs north up the left half of its strip and back
# south down the right half, so that both its ends lie at the south edge,
# and within each half it snakes across in bands of band_height (um).
proc order_scan_chains {flops chains band_height} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  set by_x {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x  [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set result {}
  for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last  [expr {($c + 1) * $total / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set chain {}
    foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] \
                                      [lrange $strip $half end]] {
      set keyed {}
      foreach item $part {
        lassign $item x y inst
        set row [expr {$y / $band}]
        if {$side eq "down"} {
          set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend chain [lindex $item 2]
      }
    }
    lappend result $chain
  }
  return $result
}

# Joins scan_in, the flops in order and scan_out. ASAP7 scan flops have QN
# only, so the chain inverts at every stage; a flush pattern allows for it.
# The tie cell that held scan_out low in the netlist is removed.
proc stitch_scan_chain {chain in_port out_port} {
  set block [ord::get_db_block]

  set in_term [$block findBTerm $in_port]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in_term connect $in_net
  }

  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }

  set out_term [$block findBTerm $out_port]
  set old_net  [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
}

# ----------------------------------------------------------------------------
# Reordering behind the clock tree
# ----------------------------------------------------------------------------
# Buffers and inverters of the library. Synthesis also uses the CKINVDC
# cells as logic inverters, and the setup repair may hang a scan input
# behind one of them and an inverter of its own: a chain traced through
# BUF, HB and INV cells alone then ended there, and the reorder behind the
# clock tree joined its successor to the wrong flop, which forked it.
proc is_buffer_cell {master_name} {
  return [regexp {^(BUF|HB|INV|CKINVDC)} $master_name]
}

proc is_inverter_cell {master_name} {
  return [regexp {^(INV|CKINVDC)} $master_name]
}

# Loads reached from a net through buffers and inverters alone.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer_cell [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# The flops of one chain in order, from its scan input port.
proc trace_scan_chain {in_port} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $in_port] getNet]
  set chain {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $chain
}

# The cell output or port that drives a net, traced back through buffers
# and inverters, and the number of inverters passed.
proc net_source {net} {
  set inverters 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [list [[lindex $ports 0] getName] $inverters]
      }
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer_cell $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverters]
    }
    incr inverters [is_inverter_cell $master]
    set net [[$inst findITerm A] getNet]
  }
  return [list none $inverters]
}

# Stops the stage unless the chains first to last, traced from their scan
# inputs through buffers and inverters, hold every scan flop of the level
# once, each scan input driven by its predecessor's output (or the chain's
# scan_in) through an even number of inverters, and each scan_out by the
# chain's last flop so. The equivalence checks hold scan_en at 0 and do not
# see the scan wiring.
proc check_scan_chains {first last} {
  set block  [ord::get_db_block]
  set traced 0
  set faults {}
  for {set c $first} {$c <= $last} {incr c} {
    set chain    [trace_scan_chain "scan_in\[$c\]"]
    set expected "scan_in\[$c\]"
    foreach inst $chain {
      lassign [net_source [[$inst findITerm SI] getNet]] origin inverters
      if {$origin ne $expected || $inverters % 2} {
        lappend faults "[$inst getName]/SI from $origin through $inverters inverters"
      }
      set expected "[$inst getName]/QN"
    }
    lassign [net_source [[$block findBTerm "scan_out\[$c\]"] getNet]] origin inverters
    if {$origin ne $expected || $inverters % 2} {
      lappend faults "scan_out\[$c\] from $origin through $inverters inverters"
    }
    incr traced [llength $chain]
  }
  set flops 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && $si ne ""} {
      incr flops
    }
  }
  foreach fault [lrange $faults 0 9] {
    puts "scan chain fault: $fault"
  }
  if {$traced != $flops || [llength $faults] > 0} {
    error "scan chains $first to $last reach $traced of $flops scan flops, [llength $faults] faulty links"
  }
  puts "scan chains $first to $last: $traced of $flops scan flops, every link whole"
}

# Removes buffers and inverters whose outputs drive nothing, repeatedly.
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer_cell [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Within each chain, flops on one leaf net of the clock tree are made
# neighbours: a shift between two flops of one leaf sees no skew and needs
# no hold buffer. Leaves follow each other in the chain's order by location.
# The chain keeps its flops, its ports and the cells at its ends.
proc reorder_scan_chain {in_port out_port} {
  set block [ord::get_db_block]
  set chain [trace_scan_chain $in_port]

  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set out_term [$block findBTerm $out_port]
  set tail     $out_term
  foreach iterm [[$out_term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }

  set position 0
  set leaves [dict create]
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $inst]
    incr position
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend groups [list [expr {double($sum) / [llength $members]}] $members]
  }

  set previous $head_net
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      set inst [lindex $member 1]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }
  $tail disconnect
  $tail connect $previous
  return [llength $chain]
}
