# ASAP7 kit

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.27
set kit_site_width 0.054

# Name the cell LEFs of the chosen threshold flavours
proc kit_cell_lefs {flavours} {
  global kit_dir
  set files {}
  foreach flavour $flavours {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

# Name the Liberty files of one corner (SS, TT or FF)
proc kit_liberty {corner flavours} {
  global kit_dir
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO OA SIMPLE} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Read the Liberty of one corner, without the kit's known warnings
proc read_kit_liberty {corner} {
  global kit_dir flavours
  source $kit_dir/liberty_suppressions.tcl
  foreach file [kit_liberty $corner $flavours] {
    read_liberty $file
  }
}

# Open a stage database with the Liberty of one corner
proc open_stage {database corner} {
  global macro_liberty
  read_kit_liberty $corner

  # Read the level's macro views that exist by now
  if {[info exists macro_liberty]} {
    foreach file [dict get $macro_liberty $corner] {
      if {[file exists $file]} {
        read_liberty $file
      } else {
        puts "open_stage: no view $file yet"
      }
    }
  }
  read_db $database
}

# Open a stage database with the slow (SS) and fast (FF) corners loaded
proc open_stage_corners {database} {
  global kit_dir flavours macro_liberty
  source $kit_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} kit_corner {SS FF} {
    set files [kit_liberty $kit_corner $flavours]
    if {[info exists macro_liberty]} {
      lappend files {*}[dict get $macro_liberty $kit_corner]
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
}

# Read a mode's constraints, and the level's own exceptions when both corners are loaded
# The exceptions stay out of the constraint files, because those are handed over as they are and are timed there
# one corner at a time.
proc read_constraints {sdc} {
  global two_corner_exceptions flow_budgets
  read_sdc $sdc
  set mode [file rootname [file tail $sdc]]
  if {[sta::multi_scene] && [info exists two_corner_exceptions] && [dict exists $two_corner_exceptions $mode]} {
    uplevel #0 [dict get $two_corner_exceptions $mode]
  }
  # A level's tighter budgets for its own repairs, never in a timing view
  if {![info exists ::timing_view] && [info exists flow_budgets] && [dict exists $flow_budgets $mode]} {
    uplevel #0 [dict get $flow_budgets $mode]
  }
}

# Apply the settings that every placement and timing stage shares
proc prepare_timing {sdc} {
  global kit_dir dont_use
  source $kit_dir/setRC.tcl
  set_dont_use $dont_use
  read_constraints $sdc
}

# Pad the buffers of the ports that match a pattern, for the placers
# The padding lives in the session only, so each stage that legalizes sets it again.
proc pad_port_buffers {pattern sites} {
  set padded {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      lappend padded [[$iterm getInst] getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  return [llength $padded]
}
