# Clock arrivals of a stage database

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# Read one corner's cells and views, then the database
read_kit_liberty $corner
read_liberty $kit_dir/lib/NLDM/$sram_master.lib
read_liberty build/$tile_master/${tile_master}_$corner.lib
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# Estimate the wires as the stage that wrote the database did
if {$parasitics eq "global_route"} {
  set_routing_layers -signal [join $routing_layers -] -clock [join $route_clock_layers -]
  set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
  pin_access
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
report_tns

# Give the rising arrivals of each clock at a pin, early and late, in ps
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> clock source] || $source ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Report the trunk's and the feed's buffers
foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^clock_(trunk|region|tile|band|gates|gate_feed)_} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set output [get_pins $inst/Y]
  set sides [dict get [clock_arrivals [get_pins $inst/A]] ring_clk]
  set out [dict get [clock_arrivals $output] ring_clk]
  lassign [[[ord::get_db_block] findInst $inst] getLocation] x y
  puts [format "probe: %-28s at y %7.1f um, input %6.1f ps, output %6.1f ps late, output slew %5.1f ps" $inst \
    [expr {$y / 1000.0}] [dict get $sides max] [dict get $out max] [get_property $output slew_max]]
}

# Measure every register of the top and every tile clock pin
set block [ord::get_db_block]
set tile_top 0
set registers {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    lappend tile_pins [get_pins [$inst getName]/clk]
  } elseif {[string match *DF* $master]} {
    lappend registers [list $inst [get_pins [$inst getName]/CLK]]
  }
}

# Sum up the top's registers by group
# A register is gated when a clock gate drives its clock net, and lies in the region when it is north of the tiles.
set groups {}
set dump ""
if {[info exists ::env(DUMP)]} {
  set dump [open $::env(DUMP) w]
}
set worst_slew 0.0
set worst_slew_pin ""
foreach entry $registers {
  lassign $entry inst pin
  set arrivals [clock_arrivals $pin]
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  set place [expr {[lindex [$inst getLocation] 1] >= $tile_top ? "region" : "channel"}]
  dict for {clock sides} $arrivals {
    if {![dict exists $sides min] || ![dict exists $sides max]} continue
    set group [expr {$clock eq "ring_clk" ? "$place [expr {$gated ? {gated} : {ungated}}]" : $clock}]
    dict lappend groups $group [list [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}] [dict get $sides max]]
    if {$dump ne ""} {
      lassign [$inst getLocation] x y
      puts $dump [format "%s %s %d %d %.1f %.1f %s" [$inst getName] $clock $x $y [dict get $sides min] [dict get $sides max] \
        [$net getName]]
    }
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}

# Model each tile's registers from its clock pin
# The offsets from a tile's clock pin to its registers are those of the tile's own clock check at the same corner
# (the tile alone, from its routed database), which include the tile's port driver of its constraints.
set tile_clocks [expr {[info exists ::env(TILE_CLOCKS)] ? $::env(TILE_CLOCKS) : "build/checks"}]/clock_checks_${tile_master}_$corner.txt
set modelled [file exists $tile_clocks]
if {$modelled} {
  set text [read [open $tile_clocks]]
  if {![regexp {insertion latest +([0-9.]+) ps} $text -> tile_latest] ||
      ![regexp "$tile_master +\\d+ registers, arrival +(\[0-9.\]+) to +(\[0-9.\]+) ps, skew +\[0-9.\]+ ps, mean +(\[0-9.\]+) ps" \
        $text -> tile_low tile_high tile_mean]} {
    error "probe: cannot read the tile's arrivals from $tile_clocks"
  }
} else {
  puts "probe: no $tile_clocks, so the tiles' registers are not modelled at $corner"
}
set tile_slew 0.0
foreach pin $tile_pins {
  set sides [dict get [clock_arrivals $pin] ring_clk]
  set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
  set slew [get_property $pin slew_max]
  set tile_slew [expr {max($tile_slew, $slew)}]
  puts [format "probe: %-10s clock pin %6.1f ps midway, %6.1f ps late, slew %5.1f ps" \
    [get_full_name [get_cells -of_objects $pin]] $middle [dict get $sides max] $slew]
  if {$modelled} {
    dict lappend groups tiles [list [expr {$middle + $tile_low}] [expr {[dict get $sides max] + $tile_latest}]]
    dict lappend groups tiles [list [expr {$middle + $tile_high}] [expr {[dict get $sides max] + $tile_latest}]]
    dict lappend tile_means tiles [expr {$middle + $tile_mean}]
  }
}

# Report each group and the whole ring clock
set ring_middles {}
set ring_lates {}
set ring_sum 0.0
set ring_count 0
dict for {group entries} $groups {
  set middles [lmap entry $entries {lindex $entry 0}]
  set lates [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
  set count [llength $middles]
  if {$group eq "tiles"} {
    set count [expr {[llength $tile_pins] * 5752}]
    set mean [expr {[tcl::mathop::+ {*}[dict get $tile_means tiles]] / double([llength $tile_pins])}]
  }
  puts [format "probe: %-16s %6d registers, %6.1f to %6.1f ps midway, mean %6.1f ps, latest %6.1f ps" $group $count \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $mean [tcl::mathfunc::max {*}$lates]]
  if {$group ne "axi_clk"} {
    lappend ring_middles {*}$middles
    lappend ring_lates {*}$lates
    set ring_sum [expr {$ring_sum + $mean * $count}]
    incr ring_count $count
  }
}
puts [format "probe: ring_clk at %s %s: latest %.1f ps, mean %.1f ps, skew across the levels %.1f ps" $corner \
  $parasitics [tcl::mathfunc::max {*}$ring_lates] [expr {$ring_sum / $ring_count}] \
  [expr {[tcl::mathfunc::max {*}$ring_middles] - [tcl::mathfunc::min {*}$ring_middles]}]]
puts [format "probe: clock slew at %s: registers %.1f ps (%s), tile clock pins %.1f ps" $corner $worst_slew \
  $worst_slew_pin $tile_slew]
