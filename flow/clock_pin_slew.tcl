# Clock pin slew at TT on the top, shared by the clock wire mend and the clock split stages
#
# Sign-off's clock check counts register clock pins against 60 ps at TT.

# The typical corner's macro views, which the settings file leaves out since the other stages time SS and FF
dict set macro_liberty TT [list $kit_dir/lib/NLDM/fakeram_256x64.lib build/ring_tile/ring_tile_TT.lib]

# Open a database at TT alone with its extracted wires and the functional constraints
proc open_typical {database spef} {
  global kit_dir sdc_dir
  open_stage $database TT
  source $kit_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  prepare_timing $::sdc_dir/func.sdc
}

# List the register and macro clock pins on clock nets with their slew at TT in ps, worst first
# A pin counts if its cell is a macro or a register; the tree's buffers and clock gates are the tree itself.
proc clock_pin_slews {} {
  set block [ord::get_db_block]
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {!([$master isBlock] || [string match *DFF* $name] || [string match SDF* $name] ||
            [string match DHL* $name] || [string match DLL* $name])} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
      if {[llength $pin] != 1} {
        error "clock_pin_slew: no timing pin $pin_name"
      }
      # The property is in the constraints' units, ps
      set slew [get_property $pin slew_max]
      lappend pins [list $pin_name [$net getName] $slew [expr {[$master isBlock] ? "macro" : "register"}]]
    }
  }
  if {![llength $pins]} {
    error "clock_pin_slew: no register clock pins found"
  }
  set pins [lsort -real -decreasing -index 2 $pins]
  set worst [lindex $pins 0 2]
  if {$worst < 1.0 || $worst > 1000.0} {
    error "clock_pin_slew: worst clock pin slew $worst is not in ps"
  }
  return $pins
}

# Write the pins over a threshold, and the count and worst, to a channel
proc write_slews {channel pins threshold} {
  set over 0
  foreach record $pins {
    if {[lindex $record 2] > $threshold} {
      puts $channel [format "%-70s %-55s %6.1f ps %s" {*}$record]
      incr over
    }
  }
  puts $channel [format "clock pins %d, over %.1f ps %d, worst %.1f ps at %s" [llength $pins] $threshold $over \
    [lindex $pins 0 2] [lindex $pins 0 0]]
}

