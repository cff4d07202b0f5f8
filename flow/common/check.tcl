# ============================================================================
# check.tcl : constraints, placement and supplies of a placed level
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_db $build_dir/place.odb
set_platform_rc
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional SDC as sign-off reads it: every warning while it is read,
# such as a name that matches nothing, fails the check.
redirect_string_begin
read_sdc $sdc_file
set messages [redirect_string_end]
puts $messages
if {[string match -nocase "*warning*" $messages]} {
  lappend failures "constraints give warnings"
}

if {![check_setup -verbose]} {
  lappend failures "unconstrained endpoints, missing delays or clocks"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every cell and macro placed, on its site and without overlap
set block    [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced instances unplaced"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Each supply pin of each cell on a net of its kind, and each supply net
# joined in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "supply net $net not joined"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAIL: $failure"
  }
  exit 1
}
puts "CHECK PASS: constraints, placement and supplies of $level"
