# Top level chain ends

# Find the first and last tile of the chains by master
set chain_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend chain_tiles [list $index $inst]
  }
}
set chain_tiles [lsort -integer -index 0 $chain_tiles]
set first_tile [lindex $chain_tiles 0 1]
set last_tile [lindex $chain_tiles end 1]

# Fold the chain through the flops that lie among the tiles
# The settings' pipeline flops sit beside every tile down the strip. Walked in placement order, the chain would
# end beside tile 7 and return to tile 0 in one hop of over a millimetre, which misses even the functional
# check at tile 0's scan input. They are walked south on every second flop and back north on the others, so
# that no hop is longer than about two tile pitches and the chain ends beside tile 0.
set fold_y [[$first_tile getBBox] yMax]
set north {}
set among {}
foreach entry $keyed {
  set inst [lindex $entry 2]
  set y [lindex [$inst getLocation] 1]
  if {$y < $fold_y} {
    lappend among [list $inst $y]
  } else {
    lappend north $inst
  }
}
if {[llength $among]} {
  set among [lsort -integer -decreasing -index 1 $among]
  set south {}
  set back {}
  foreach entry $among {
    if {[llength $south] == [llength $back]} {
      lappend south [lindex $entry 0]
    } else {
      set back [linsert $back 0 [lindex $entry 0]]
    }
  }
  set order [concat $north $south $back]
  set previous $first
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts "scan: chain $chain folds [llength $among] flops among the tiles"
}

# Feed the tile chains from the top's last flop instead of the scan input
set tile_input [$first_tile findITerm scan_in\[$chain\]]
$tile_input disconnect
$tile_input connect $previous

# Drive the scan output from the last tile in place of the tie cell, through a buffer beside the port
# The second pass joined the tile's pin to the port straight, and sign-off's electrical check found the 8 scan
# outputs meeting logic with no buffer between.
set tile_output [$last_tile findITerm scan_out\[$chain\]]
set tail [$tile_output getNet]
if {$tail eq "NULL"} {
  set tail [odb::dbNet_create $block scan_tail_$chain]
  $tile_output connect $tail
}
set port [$block findBTerm scan_out\[$chain\]]
$port disconnect
set port_net [odb::dbNet_create $block scan_out_$chain]
$port connect $port_net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_out_buffer_$chain]
[$buffer findITerm A] connect $tail
[$buffer findITerm Y] connect $port_net
set port_box [$port getBBox]
$buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$buffer setPlacementStatus PLACED
puts "scan: chain $chain links [llength $keyed] flops into [$first_tile getName] and leaves from [$last_tile getName]"
