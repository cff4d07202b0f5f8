# ============================================================================
# congestion_map.tcl : spine track use from global route guides
# ============================================================================
# tclsh flow/sgx_top/congestion_map.tcl GUIDE_FILE PNG_FILE SPINE_TOP_UM
#
# Draws one band for each horizontal layer (M2, M4, M6, from the top) over
# the spine, one pixel column per gcell. Each gcell's colour is the number
# of nets that cross it on that layer over the layer's tracks in it: blue
# when empty, green at half, yellow at 80% and red when full.

lassign $argv guide_file png_file spine_top

set dbu        1000
set pitches    [dict create M2 0.039 M4 0.048 M6 0.064]
set row_scale  3

# ----------------------------------------------------------------------------
# Demand per gcell
# ----------------------------------------------------------------------------
# A guide box longer than one gcell is a horizontal run of its net. Each net
# counts once in each gcell that its runs cover on a layer.
set gcell   0
set columns 0
set demand  [dict create]
set channel [open $guide_file]
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
    set seen [dict create]
    continue
  }
  if {[llength $fields] != 5} {
    continue
  }
  lassign $fields x0 y0 x1 y1 layer
  if {$gcell == 0} {
    set gcell [expr {$x1 - $x0}]
  }
  set columns [expr {max($columns, $x1 / $gcell)}]
  if {![dict exists $pitches $layer] || $x1 - $x0 <= $gcell || $y1 > $spine_top * $dbu + $gcell} {
    continue
  }
  set row [expr {$y0 / $gcell}]
  for {set column [expr {$x0 / $gcell}]} {$column < $x1 / $gcell} {incr column} {
    set key [list $layer $row $column]
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      dict incr demand $key
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
proc usage_colour {ratio} {
  set stops {{0.0 20 30 110} {0.5 40 170 60} {0.8 230 210 40} {1.0 220 30 30}}
  set ratio [expr {min(1.0, max(0.0, $ratio))}]
  for {set i 1} {$i < [llength $stops]} {incr i} {
    lassign [lindex $stops [expr {$i - 1}]] low r0 g0 b0
    lassign [lindex $stops $i] high r1 g1 b1
    if {$ratio <= $high} {
      set t [expr {($ratio - $low) / ($high - $low)}]
      return [binary format ccc [expr {round($r0 + $t * ($r1 - $r0))}] \
        [expr {round($g0 + $t * ($g1 - $g0))}] [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
set rows     [expr {int(ceil($spine_top * $dbu / $gcell))}]
set gap      [string repeat [binary format ccc -1 -1 -1] $columns]
set scanlines {}
foreach layer {M2 M4 M6} {
  set tracks [expr {$gcell / ($dbu * [dict get $pitches $layer])}]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set key [list $layer $row $column]
      set used [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
      append line [usage_colour [expr {$used / $tracks}]]
    }
    for {set copy 0} {$copy < $row_scale} {incr copy} {
      lappend scanlines $line
    }
  }
  lappend scanlines $gap $gap $gap $gap
}

proc png_chunk {type data} {
  set body [encoding convertto ascii $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
foreach line $scanlines {
  append raw [binary format c 0] $line
}
set header [binary format IIccccc $columns [llength $scanlines] 8 2 0 0 0]
set png [open $png_file wb]
puts -nonewline $png [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $png [png_chunk IHDR $header]
puts -nonewline $png [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [png_chunk IEND ""]
close $png
puts [format "congestion map: %d x %d gcells of %.2f um, %s" $columns $rows \
  [expr {$gcell / double($dbu)}] $png_file]
