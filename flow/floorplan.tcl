# Floorplan

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
file mkdir $build_dir/reports

# Read the kit and the netlist
read_lef $kit_tech_lef
foreach file [kit_cell_lefs $flavours] {
  read_lef $file
}
read_kit_liberty SS
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Swap each plain flop for its scan twin
# OpenROAD's scan_replace crashes on this kit, so the swap is made in the database. Scan inputs stay open until
# the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: swapped $swapped flops for scan flops"

# Measure the cells
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cell_count
}

# Size the core for the utilization and aspect ratio, in whole sites and an even number of rows
set core_width [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $kit_site_width) * $kit_site_width}]
set rows [expr {int(ceil($core_width * $aspect_ratio / $kit_row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $kit_row_height}]
lassign $core_margin margin_x margin_y
set margin_x [expr {round($margin_x / $kit_site_width) * $kit_site_width}]
set margin_y [expr {round($margin_y / $kit_row_height) * $kit_row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: %d cells, %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_count $cell_area $core_width $core_height $die_width $die_height]

# Make the rows and tracks
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Record the sizes
set report [open $build_dir/reports/floorplan.txt w]
puts $report "scan flops        $swapped"
puts $report "cells             $cell_count"
puts $report [format "cell area         %.1f um2" $cell_area]
puts $report [format "core              %.3f x %.3f um" $core_width $core_height]
puts $report [format "die               %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization       %.1f %%" [expr {100.0 * $cell_area / $core_width / $core_height}]]
close $report

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
