# Global placement and scan stitching

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage $build_dir/2_3_pins.odb SS
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]

# Drop the synthesis buffers and give each tie load its own tie cell
remove_buffers
set primary [lindex $flavours 0]
repair_tie_fanout TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary/H

# Buffer the ports
buffer_ports -inputs -outputs

# Pad the ring port buffers
# Every ring port buffer switches each cycle on the workload, and packed into the edge rows beside their pins
# they drew more current than those rows' rails carry to the straps. The padding spreads them over more rows.
if {[info exists port_buffer_padding]} {
  set padded [pad_port_buffers ring_* $port_buffer_padding]
  puts "global_place: $padded ring port buffers padded by $port_buffer_padding sites a side"
}

# Place for timing and routability, guided by the fixed pins
global_placement -timing_driven -routability_driven -density $place_density

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# Find where each chain begins and ends
# A chain ends at its scan output pin, or where the scan input port already feeds a block's scan input, as at
# the top, at that block pin, which the level's exit script then joins to the chain's last flop.
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm scan_in\[$chain\]]
  lappend starts [pin_centre [$input getBBox]]
  set end [pin_centre [[$block findBTerm scan_out\[$chain\]] getBBox]]
  if {[$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set end [pin_centre [$iterm getBBox]]
      }
    }
  }
  lappend ends $end
}

# Order each chain by clock gate group, then by location
source flow/scan_order.tcl
set chain_orders [scan_order $flops $scan_chains $starts $ends]
puts "scan: [llength $flops] flops of $scan_group_count clock groups in $scan_chains chains"

# Stitch each chain
# The scan flops have only an inverted output, so a chain inverts once for each flop.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set keyed [lindex $chain_orders $chain]
  set groups [expr {[lindex $keyed end 0] + 1}]

  # Link the scan input through a buffer, the flops and the scan output
  set input [$block findBTerm scan_in\[$chain\]]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $input connect $previous
  }
  set first [odb::dbNet_create $block scan_in_$chain]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_in_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $first
  $buffer setLocation {*}[[lindex $keyed 0 2] getLocation]
  $buffer setPlacementStatus PLACED
  set previous $first
  foreach entry $keyed {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # Hand the chain's end to the level's own script where it has one
  if {[info exists scan_exit_script]} {
    source $scan_exit_script
    continue
  }

  # Drive the scan output through its buffer from the last flop
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set cell [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
  if {$cell ne "" && [string match BUF* [$cell getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $keyed end 2] getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "scan: chain $chain links [llength $keyed] flops in $groups group parts"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set loads 0
  foreach net $nets {
    incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  if {$loads == 0} {
    puts "scan: removing unused [$inst getName]"
    set names {}
    foreach net $nets {
      lappend names [$net getName]
    }
    delete_instance [$inst getName]
    foreach name $names {
      delete_net $name
    }
  }
}

# Connect the supplies of every new cell
global_connect

write_db $build_dir/3_1_global_place.odb
puts "global_place: wrote $build_dir/3_1_global_place.odb"
