# Flat timing session

source flow/platform.tcl

# Let the kit's message filter run in plain OpenSTA as well
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

set failures {}
set passes 0

# Record one verdict
proc judge {name ok detail} {
  global failures passes check_name
  if {$ok} {
    incr passes
    puts "$check_name: pass  $name: $detail"
  } else {
    lappend failures $name
    puts "$check_name: FAIL  $name: $detail"
  }
}

proc note {name detail} {
  global check_name
  puts "$check_name: note  $name: $detail"
}

# Take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {kind file} {
  if {![file exists $file]} {
    error "no $kind $file"
  }
  if {[file size $file] == 0} {
    error "$kind $file is empty"
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Run a report and return its text
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# List the warnings in a reader's output
proc spef_warnings {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# Take the value of a setting from a level's settings file
proc level_setting {level name} {
  global kit_dir
  set file flow/$level.tcl
  require_file "settings file" $file
  set reader [interp create]
  $reader eval [list set kit_dir $kit_dir]
  $reader eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
  $reader eval [list source $file]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

# Open the session of one level and corner
# LEVEL names the session's top: the top reads its netlist with the tile's netlist below it, the tile reads its
# own. STAGE names the databases (6_final by default), and the *_NETLIST and *_SPEF settings replace single
# files. PARASITICS=none and CLOCKS=ideal leave out the wires and the clock trees, for netlists without them.
proc open_flat_session {} {
  global kit_dir session
  set build [setting BUILD build]
  set top [setting TOP pequin_rms]
  set tile [setting TILE ring_tile]
  set level [setting LEVEL $top]
  set stage [setting STAGE 6_final]
  set corner [setting CORNER SS]
  set mode [setting MODE func]
  set parasitics [setting PARASITICS spef]
  set clocks [setting CLOCKS propagated]
  if {$corner ni {SS TT FF}} {
    error "CORNER $corner is none of SS, TT and FF"
  }
  if {$level ni [list $top $tile]} {
    error "LEVEL $level is neither $top nor $tile"
  }
  if {$parasitics ni {spef none}} {
    error "PARASITICS $parasitics is neither spef nor none"
  }
  if {$clocks ni {propagated ideal}} {
    error "CLOCKS $clocks is neither propagated nor ideal"
  }
  set hierarchical [expr {$level eq $top}]

  # Name the files
  set tile_netlist [setting TILE_NETLIST $build/$tile/$stage.v]
  set tile_spef [setting TILE_SPEF $build/$tile/$stage.spef]
  set top_netlist [setting TOP_NETLIST $build/$top/$stage.v]
  set top_spef [setting TOP_SPEF $build/$top/$stage.spef]
  set sdc [setting SDC constraints/$level/$mode.sdc]
  set netlists [list $tile_netlist]
  set spefs [list $tile_spef]
  if {$hierarchical} {
    set netlists [list $top_netlist $tile_netlist]
    set spefs [list $top_spef $tile_spef]
  }
  foreach file $netlists {
    require_file netlist $file
  }
  if {$parasitics eq "spef"} {
    foreach file $spefs {
      require_file SPEF $file
    }
  }
  require_file SDC $sdc

  # Read the Liberty of one corner in each flavour that either level uses
  # Each session reads one corner, because ASAP7's corners share cell names and a second corner's tables would
  # mix into the first one's delays.
  set flavours [level_setting $tile flavours]
  set libraries {}
  if {$hierarchical} {
    lappend flavours {*}[level_setting $top flavours]
    lappend libraries $kit_dir/lib/NLDM/[level_setting $top sram_master].lib
  }
  set flavours [lsort -unique $flavours]
  set libraries [concat [kit_liberty $corner $flavours] $libraries]
  puts "$::check_name: reading the $corner Liberty of flavours [join $flavours {, }]"
  source $kit_dir/liberty_suppressions.tcl
  foreach file $libraries {
    require_file Liberty $file
    read_liberty $file
  }

  # Link the netlists
  foreach file $netlists {
    puts "$::check_name: reading $file"
    read_verilog $file
  }
  link_design $level
  set tiles {}
  if {$hierarchical} {
    foreach instance [get_cells -filter "ref_name == $tile" *] {
      lappend tiles [get_full_name $instance]
    }
    set tiles [lsort -dictionary $tiles]
    if {[llength $tiles] == 0} {
      error "$top_netlist places no $tile"
    }
    puts "$::check_name: [llength $tiles] copies of $tile: [join $tiles { }]"
  }

  # Read the wires, each tile copy's own first
  # OpenSTA keeps one parasitic network per net of the flat design, and a later file replaces an earlier one. So
  # the top's nets are read last, stitched beforehand to the tile's wires between its ports and its cells, which
  # each copy's own file would otherwise put in place of the top's wire.
  if {$parasitics eq "spef"} {
    set spef_warnings {}
    if {$hierarchical} {
      foreach instance $tiles {
        puts "$::check_name: reading $tile_spef into $instance"
        lappend spef_warnings {*}[spef_warnings [captured read_spef -path $instance $tile_spef]]
      }
      set stitched [setting STITCHED_SPEF $build/checks/${top}_${stage}_stitched.spef]
      file mkdir [file dirname $stitched]
      puts "$::check_name: stitching $top_spef to the tile's port wires"
      if {[catch {exec python3 scripts/stitch_spef.py --top $top_spef --tile $tile_spef --output $stitched \
          {*}$tiles} result]} {
        error "cannot stitch the parasitics: $result"
      }
      puts [lindex [split $result \n] 0]
      set last $stitched
    } else {
      set last $tile_spef
    }
    puts "$::check_name: reading $last"
    lappend spef_warnings {*}[spef_warnings [captured read_spef $last]]
    if {[llength $spef_warnings]} {
      error "[llength $spef_warnings] warnings reading the parasitics, such as [lindex $spef_warnings 0]"
    }
  } else {
    puts "$::check_name: no parasitics read (PARASITICS=none)"
  }

  # Read the constraints as the flow does after the tree
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  set macros {}
  if {$hierarchical} {
    set macros [list [level_setting $top sram_master]]
  }
  puts "$::check_name: reading $sdc"
  read_sdc_own_registers $sdc $macros
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } else {
    puts "$::check_name: ideal clocks (CLOCKS=ideal)"
  }

  set session [dict create build $build top $top tile $tile level $level stage $stage corner $corner mode $mode \
    parasitics $parasitics clocks $clocks hierarchical $hierarchical tiles $tiles netlists $netlists spefs $spefs \
    sdc $sdc]
  return $session
}

# Read the SDC with its port budgets counted from the level's own registers
# Sign-off times the top with the tiles and SRAMs as macros, which the SDC's budget helper leaves out of the mean
# clock arrival. Flat, the tiles' registers are leaf cells and would pull the reference about 19 ps earlier at FF,
# so the helper's register search is narrowed to the level's own leaf cells while the SDC is read.
proc read_sdc_own_registers {sdc macros} {
  global own_register_macros own_register_searches
  set own_register_macros $macros
  set own_register_searches 0
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found [::sta::all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
      return $found
    }
    incr ::own_register_searches
    set own {}
    foreach pin $found {
      if {[own_register $pin]} {
        lappend own $pin
      }
    }
    return $own
  }
  catch {
    read_sdc $sdc
    show_budget_references
  } message options
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  return -options $options $message
}

# Tell whether a register is a leaf cell of the level and no macro
proc own_register {pin} {
  set instance [$pin instance]
  return [expr {[$instance parent] eq [sta::top_instance] && [[$instance cell] name] ni $::own_register_macros}]
}

# Show the registers that the budgets count from
proc show_budget_references {} {
  global own_register_searches
  set references [array get ::clock_arrival::chosen]
  if {[llength $references] == 0} {
    note "port budgets" "none counted from a register"
    return
  }
  if {$own_register_searches == 0} {
    error "the budget helper chose [llength $references] reference registers without searching the registers"
  }
  foreach {key pin} [lsort -stride 2 -index 0 $references] {
    regexp {^([^,]+),(.*)$} $key -> clock name
    if {![own_register $pin]} {
      error "the $clock budgets count from $name, which is not a register of the level itself"
    }
    note "$clock budgets" [format "counted from %s, mean arrival %.1f ps" $name [mean_clock_arrival $clock]]
  }
}

# Check that every net driver with a load has parasitics
# A SPEF that lost nets or names leaves drivers without wires, which would time too fast. A driver without a
# load, such as a clock tree's dummy load or an unused input, has no wire to extract.
proc check_annotation {} {
  global session
  if {[dict get $session parasitics] eq "none"} {
    note "parasitics" "none read, so the wires are left out"
    return
  }
  set text [captured report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot parse the parasitic annotation report: [string range [string trim $text] 0 200]"
  }
  set listed [regexp -all -inline -line {^ (\S+)$} $text]
  if {[llength $listed] / 2 != $unannotated + $partial} {
    error "the parasitic annotation report counts [expr {$unannotated + $partial}] drivers but lists\
 [expr {[llength $listed] / 2}]"
  }
  set loaded {}
  foreach {line name} $listed {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend loaded $name
    }
  }
  set limit [setting UNANNOTATED_LIMIT 0]
  set detail "[llength $loaded] loaded drivers without parasitics, allowed $limit\
 ([expr {$unannotated + $partial - [llength $loaded]}] without a load left out)"
  if {[llength $loaded]} {
    append detail ": [join [lrange $loaded 0 4] {, }]"
  }
  judge "parasitics" [expr {[llength $loaded] <= $limit}] $detail
}

# Give the verdict
proc finish_checks {} {
  global failures passes check_name
  if {[llength $failures]} {
    puts "$check_name: FAIL ([llength $failures] failed: [join $failures {, }]; $passes passed)"
    exit 1
  }
  if {$passes == 0} {
    puts "$check_name: FAIL (no check was judged)"
    exit 1
  }
  puts "$check_name: PASS ($passes checks)"
  exit 0
}
