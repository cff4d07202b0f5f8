# ============================================================================
# scan_fault.tcl : the scan chain check on a forked chain
# ============================================================================
# Opens a level's placed database, checks its chains, then forks one chain
# (a scan input fed from a flop earlier in the chain, so that its own
# predecessor is left without a successor) and stops unless
# check_scan_chains fails on it. SCAN_CHAINS names the level's first and
# last chain.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build_dir/place.odb
lassign $::env(SCAN_CHAINS) first last

check_scan_chains $first $last

set chain  [trace_scan_chain "scan_in\[$first\]"]
set victim [lindex $chain 5]
set wrong  [lindex $chain 1]
set si     [$victim findITerm SI]
$si disconnect
$si connect [[$wrong findITerm QN] getNet]
puts "fault: scan input of [$victim getName] fed from [$wrong getName]"

if {![catch {check_scan_chains $first $last} message]} {
  error "forked chain: not found"
}
puts "forked chain found: $message"
puts "SCAN CHAIN FAULT: found"
