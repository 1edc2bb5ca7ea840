# Hold repair behind the ring inputs

# A delay cell ahead of a ring input's fork delays the slot decision as well as the short branch that needed it, so
# the design review (finding R10) puts the hold buffers on the data branches after the fork. The ring inputs' own
# nets are therefore kept from the repair. The tile run of flow commit 3f118f1 showed that this is not enough: the
# hold repair at global route put a 176 ps HB4xp67 on the output of the port buffer of ring_nb_in[277], ahead of a
# buffer that feeds seven slot registers, and all 316 setup misses at SS started there. Keeping every port buffer's
# output as well left the registers that a port buffer drives directly with no place for a delay cell (hold -30.2 ps
# after the clock tree stage). So after the repair, each delay cell right behind a ring input's port buffer whose
# worst setup slack has fallen below the margin is taken out, that port buffer's output is kept, and the repair runs
# again, which puts the delay on the branches behind it. The list is empty at the top, which has no ring inputs.
#
# Find the delay cells that the hold repair put right behind the ring inputs' port buffers
proc ring_input_delay_cells {} {
  set found {}
  foreach net [get_nets -quiet {ring_sb_in[*] ring_nb_in[*]}] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set buffer [get_cells -of_objects $pin]
      if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} continue
      set out_net [get_nets -quiet -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
      foreach load [get_pins -quiet -of_objects $out_net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[string match hold* [get_full_name $cell]]} {
          lappend found [list $cell $out_net]
        }
      }
    }
  }
  return $found
}

# Repair hold, then move the delay cells that cost setup behind the forks
proc repair_hold_keeping_ring_inputs {setup_margin args} {
  set port_nets [get_nets -quiet {ring_sb_in[*] ring_nb_in[*]}]
  if {[llength $port_nets]} {
    set_dont_touch $port_nets
  }
  repair_timing -hold {*}$args
  set removed {}
  set kept {}
  foreach entry [ring_input_delay_cells] {
    lassign $entry cell out_net
    set out_pin [get_pins -of_objects $cell -filter "direction==output"]
    # The property reads in the user's time unit (ps) already, as the margins do. The flow passed it through
    # sta::time_sta_ui until the run of runs/ring_tile_scan_order.rst, which scaled it by 1e12, so that only
    # delay cells with negative setup slack were taken out. A pin that reads no number is left alone.
    set slack [get_property $out_pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$slack < $setup_margin} {
      puts [format "hold_keep: %s on %s leaves %.1f ps of setup" [get_full_name $cell] [get_full_name $out_net] $slack]
      lappend removed $cell
      lappend kept $out_net
    }
  }
  puts "hold_keep: [llength $removed] delay cells behind ring input port buffers taken out"
  if {[llength $removed]} {
    remove_buffers {*}[get_full_name $removed]
    set_dont_touch $kept
    repair_timing -hold {*}$args
    unset_dont_touch $kept
  }
  if {[llength $port_nets]} {
    unset_dont_touch $port_nets
  }
}
