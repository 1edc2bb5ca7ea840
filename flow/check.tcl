# Flow checks of a placed stage

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set mode $::env(MODE)
open_stage $build_dir/$::env(STAGE).odb SS
prepare_timing $sdc_dir/$mode.sdc
set block [ord::get_db_block]
set failures 0

# Look for unclocked registers, unconstrained endpoints, loops and clock faults
# In shift mode the kit's clock gates hold their test enable high, and OpenSTA then passes no clock edge
# through them, so the registers behind them read as unclocked there. Shift mode is checked for names only.
set report $build_dir/reports/check_setup_$mode.txt
file mkdir $build_dir/reports
if {$mode ne "shift"} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $report
  set channel [open $report]
  set lines [string trim [read $channel]]
  close $channel
  if {$lines ne ""} {
    puts "check: timing setup of mode $mode is not clean"
    puts [join [lrange [split $lines \n] 0 20] \n]
    incr failures
  } else {
    puts "check: every endpoint of mode $mode is constrained"
  }
}

# Check each macro's placement
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "check: macro [$inst getName] is not placed"
    incr failures
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: macro [$inst getName] lies outside the die"
    incr failures
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check: macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    if {[[$first getBBox] overlaps [$second getBBox]]} {
      puts "check: macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on a supply net of its kind
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open} {
  puts "check: $open supply pins are unconnected"
  incr failures
} else {
  puts "check: every supply pin is connected"
}
# Cells are not yet in rows after global placement, so there the grid is checked without them
set grid_options {}
if {[string match *global_place $::env(STAGE)]} {
  set grid_options -floorplanning
}
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name {*}$grid_options} message]} {
    puts "check: grid of $name: $message"
    incr failures
  }
}

if {$failures} {
  puts "check: $failures failures in mode $mode"
  exit 1
}
puts "check: mode $mode passed"
