# Top ECO probe: one corner and one mode of the routed top, timed as sign-off times them
#
# The ECO stage (flow/top_eco.tcl) runs with the slow and fast corners in one session, where the divided clock
# takes the slow corner's latency up to its gate at the fast corner too, so the level's settings drop hold from the
# ring clock into the register clock there. This session loads one corner alone: the ECO stage's database with its
# trunk nets renamed, and that stage's extraction. It tries delay cells where sign-off would find the misses that
# the ECO session cannot see, and writes how many each needs; it writes no database.
#   ECO_CORNER  SS or FF
#   ECO_MODE    func, shift or capture
#   ECO_TASK    crossing: hold from ring_clk into axi_clk at the register pins, to the margin
#               clock_slew: clock gates and buffers whose registers' clock pins see more slew than the margin
#   ECO_OUTPUT  the list to write, one line per pin or port: name, cells, slack before and after in ps

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
foreach name {ECO_CORNER ECO_MODE ECO_TASK ECO_OUTPUT ECO_SPEF ECO_MARGIN ECO_CELL ECO_LIMIT} {
  if {![info exists ::env($name)]} {
    error "eco_probe: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
set margin $::env(ECO_MARGIN)
set cell_name $::env(ECO_CELL)
set limit $::env(ECO_LIMIT)
if {$corner eq "TT"} {
  # The settings name the macros' views at SS and FF; each has a typical view beside its slow one
  dict set macro_liberty TT [lmap file [dict get $macro_liberty SS] {string map {_SS.lib _TT.lib} $file}]
}
open_stage $build_dir/5_2_eco_input.odb $corner
set ::clock_tree_built 1
prepare_timing $sdc_dir/$::env(ECO_MODE).sdc
read_spef $::env(ECO_SPEF)
unset_dont_use [get_lib_cells $cell_name]
set cell [get_lib_cells $cell_name]
set added 0

# Give a pin's worst hold slack in ps, the constraints' unit, in which the properties come
proc pin_hold {pin} {
  return [get_property $pin slack_min]
}

# Put delay cells ahead of a load pin, one at a time, until its hold slack meets the margin or the limit is reached
# The new nets get no parasitics, so each cell is timed with its pin loads alone, against the extracted wires of
# the rest.
proc delay_pin {pin} {
  global cell margin limit added
  set before [pin_hold $pin]
  set count 0
  while {[pin_hold $pin] < $margin && $count < $limit} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name eco_probe_$added \
      -net_name eco_probe_net_$added
    incr added
    incr count
  }
  return [list $count $before [pin_hold $pin]]
}

set channel [open $::env(ECO_OUTPUT) w]
switch $::env(ECO_TASK) {
  crossing {
    # Register pins of axi_clk whose hold from ring_clk misses the margin
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq ""} continue
      if {[get_property $launch name] eq "ring_clk" && [get_property $capture name] eq "axi_clk"} {
        lappend pins [get_property $path endpoint]
      }
    }
    puts "eco_probe: [llength $pins] axi_clk register pins miss hold from ring_clk by the margin at $corner"
    foreach pin $pins {
      lassign [delay_pin $pin] count before after
      puts $channel [format "%s %d %.1f %.1f" [get_full_name $pin] $count $before $after]
      puts [format "eco_probe: %s takes %d delay cells, hold %.1f ps to %.1f ps" [get_full_name $pin] $count $before $after]
    }
  }
  clock_slew {
    # Clock drivers whose register clock pins see more slew than the margin, and the number of parts to split
    # each into, from the worst slew against the margin
    set drivers 0
    foreach inst [get_cells -filter "ref_name =~ ICG* || ref_name =~ BUFx12*"] {
      set output [get_pins -of_objects $inst -filter "direction==output"]
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} continue
      set worst 0.0
      set registers 0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {![get_property $pin is_clock]} continue
        if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        incr registers
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$registers > 1 && $worst > $margin} {
        set parts [expr {min($limit, int(ceil($worst / $margin)))}]
        puts $channel [format "%s %d %.1f" [get_full_name $inst] $parts $worst]
        incr drivers
      }
    }
    puts "eco_probe: $drivers clock drivers have register clock pins over $margin ps of slew at $corner"
  }
  default {
    error "eco_probe: unknown task $::env(ECO_TASK)"
  }
}
close $channel
