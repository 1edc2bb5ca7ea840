# Top settings for the final stage

# The final stage reads the route stage's database. Hold, the port registers' clocks and clock slew are mended at
# global route in the tree stage, and the ECO stage, which routed every net again, stands outside the chain.
source flow/pequin_rms.tcl
set final_input 5_route.odb

# Give no cell for a top-level port's pin
# OpenSTA's get_cells -of_objects stops with 'Empty command name ""' on such a pin, and the flavour swaps' hold
# check meets one where a hold path ends at an output port (scan_out[6], in the final stage of the flow of commit
# 56e689d). The other objects pass to the command as given.
rename get_cells get_cells_of_sta
proc get_cells {args} {
  set index [lsearch -exact $args -of_objects]
  if {$index >= 0} {
    set objects {}
    foreach object [lindex $args [expr {$index + 1}]] {
      if {[sta::object_type $object] eq "Pin" && [$object is_top_level_port]} continue
      lappend objects $object
    }
    if {![llength $objects]} {
      return {}
    }
    lset args [expr {$index + 1}] $objects
  }
  return [uplevel 1 [list get_cells_of_sta {*}$args]]
}
