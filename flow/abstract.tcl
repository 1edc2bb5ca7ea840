# Abstract view

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

# Take the routed database once it exists, else the placed one
if {[file exists $build_dir/6_final.odb]} {
  read_db $build_dir/6_final.odb
} else {
  read_db $build_dir/3_2_place.odb
}

# Write the LEF with the grid pins and every used layer blocked
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# Clear the blockage around the signal pins on M6
# The blanket blockage covers the pins too, and the top's router flagged every wire that it landed on an M6 pin
# as a short with the block. Each M6 pin is on the west edge, so the blockage is cut back from it. The remaining
# blockage is wide, and the layer's spacing table asks 72 nm from a wide shape where a narrow one needs 32 nm:
# with the narrow spacing as clearance, the second pass's router left 55 violations at these pins, wires
# beside the pin 32 nm from the blockage and wires that reached the pin from inside the blockage. The clearance
# is therefore the spacing to a shape as wide as the block, beside the pin and past its end, and past the end
# once more for the end-of-line rules of a wire or via that stops on the pin. The block's own metal inside the
# hole is the pin's net: its router extends each pin eastward on the pin's track.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set wide [[ord::get_db_block] getDieArea]
set clearance [expr {double([$layer getSpacing [$wide dx] [$wide dy]]) / $units}]
set channel [open $build_dir/$design.lef]
set text [read $channel]
close $channel
set holes {}
set in_pin 0
set pin_layer ""
foreach line [split $text \n] {
  if {[regexp {^  PIN } $line]} {
    set in_pin 0
  } elseif {[regexp {^    USE (SIGNAL|CLOCK) ;} $line]} {
    set in_pin 1
  } elseif {[regexp {^  (END|OBS)} $line]} {
    set in_pin 0
  } elseif {$in_pin && [regexp {LAYER (\S+) ;} $line -> pin_layer]} {
  } elseif {$in_pin && $pin_layer eq "M6" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$x0 != 0} {
      error "abstract: an M6 pin at $x0 $y0 is not on the west edge"
    }
    lappend holes [list [expr {$y0 - $clearance}] [expr {$x1 + 2 * $clearance}] [expr {$y1 + $clearance}]]
  }
}
if {![regexp {(LAYER M6 ;\s+RECT\s+0 0 (\S+) (\S+) ;)} [string range $text [string first "  OBS" $text] end] \
  -> blanket width height]} {
  error "abstract: no blanket M6 blockage in $build_dir/$design.lef"
}
set cut [tcl::mathfunc::max 0 {*}[lmap hole $holes {lindex $hole 1}]]
set rects [list [list $cut 0 $width $height]]
set bottom 0
foreach hole [lsort -real -index 0 $holes] {
  lassign $hole y0 x1 y1
  if {$y0 > $bottom} {
    lappend rects [list 0 $bottom $cut $y0]
  }
  if {$x1 < $cut} {
    lappend rects [list $x1 $y0 $cut $y1]
  }
  set bottom [expr {max($bottom, $y1)}]
}
lappend rects [list 0 $bottom $cut $height]
set lines [lmap rect $rects {format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect}]
set start [expr {[string first "  OBS" $text] + [string first $blanket [string range $text [string first "  OBS" $text] end]]}]
set text [string replace $text $start [expr {$start + [string length $blanket] - 1}] "LAYER M6 ;\n[join $lines \n]"]
set channel [open $build_dir/$design.lef w]
puts -nonewline $channel $text
close $channel
puts [format "abstract: cut the M6 blockage back by %.3f um from %d pins" $clearance [llength $holes]]
puts "abstract: wrote $build_dir/$design.lef"
