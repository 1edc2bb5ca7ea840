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

# Feed the tile chains from the top's last flop instead of the scan input
set tile_input [$first_tile findITerm scan_in\[$chain\]]
$tile_input disconnect
$tile_input connect $previous

# Drive the scan output from the last tile in place of the tie cell
set tile_output [$last_tile findITerm scan_out\[$chain\]]
set tail [$tile_output getNet]
if {$tail eq "NULL"} {
  set tail [odb::dbNet_create $block scan_tail_$chain]
  $tile_output connect $tail
}
set port [$block findBTerm scan_out\[$chain\]]
$port disconnect
$port connect $tail
puts "scan: chain $chain links [llength $keyed] flops into [$first_tile getName] and leaves from [$last_tile getName]"
