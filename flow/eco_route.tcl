# Incremental route of an ECO's nets

# Give the shapes of a net's wire as {layer x1 y1 x2 y2} boxes and {tech_via|block_via name x y} cuts
# The metal of each via is given as boxes too, unless only the vias are asked for.
proc eco_route_wire_shapes {net {via_metal 1}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      set kind tech_via
      if {$via eq "NULL"} {
        set via [$shape getVia]
        set kind block_via
      }
      set outline [$via getBBox]
      set x [expr {[$shape xMin] - [$outline xMin]}]
      set y [expr {[$shape yMin] - [$outline yMin]}]
      lappend shapes [list $kind [$via getName] $x $y]
      if {!$via_metal} continue
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# Give a net's wire as one ordered string of its shapes, to tell whether it changed
proc eco_route_signature {net} {
  return [join [lsort [eco_route_wire_shapes $net 0]] ";"]
}

# Give a net's global route guides, each as {layer via_layer x1 y1 x2 y2 congested jumper term}
proc eco_route_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Tell whether a net's wire meets one of a list of boxes on M1 or M2
proc eco_route_meets {net areas} {
  foreach shape [eco_route_wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni {M1 M2}} continue
    foreach area $areas {
      lassign $area ax1 ay1 ax2 ay2
      if {$x1 <= $ax2 && $ax1 <= $x2 && $y1 <= $ay2 && $ay1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# Hold the wires of every signal net outside a set as special wires
# The detailed router, started on a database with wires, builds each wired net's pins in its first iteration
# from the wire that meets them inside a worker. On the routed top it stopped there with DRT-1231 on a pin whose
# wire ends at its access point a few nm past a worker's edge. A held net is marked special, its wire and guides
# are taken off and kept, and its shapes stand as special wires, so that the router neither routes it nor builds
# its pins, and routes the other nets around it. Returns each held net with its wire and guides.
proc eco_route_hold {skipped} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
        [dict exists $skipped [$net getName]]} continue
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [eco_route_wire_shapes $net 0] {
      switch [lindex $shape 0] {
        tech_via {
          lassign $shape - name x y
          odb::dbSBox_create $special [$tech findVia $name] $x $y NONE
        }
        block_via {
          lassign $shape - name x y
          odb::dbSBox_create $special [$block findVia $name] $x $y NONE
        }
        default {
          lassign $shape name x1 y1 x2 y2
          if {$x2 - $x1 >= $y2 - $y1} {
            odb::dbSBox_create $special [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE $odb::dbSBox_HORIZONTAL \
              [expr {$y2 - $y1}]
          } else {
            odb::dbSBox_create $special [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE $odb::dbSBox_VERTICAL \
              [expr {$x2 - $x1}]
          }
        }
      }
    }
    set guides [eco_route_guides $net]
    $net clearGuides

    # Clear the held pins' access points
    # The router rewrites every access point as it ends, and with the held pins' stale points left in place the
    # session stopped there with a double free.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

# Give the held nets their own wires and guides back
proc eco_route_release {held} {
  set tech [[ord::get_db_block] getTech]
  foreach record $held {
    lassign $record net wire guides
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco_route: the router wired the held net [$net getName]"
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
      set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
      set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
  }
}

# Give the names of the nets that a router report's violations name
proc eco_route_report_nets {report} {
  set names [dict create]
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} source
      dict set names $source 1
    }
  }
  close $channel
  return [dict keys $names]
}

# Route a set of nets again in detail, and keep every other wire as it is
# The nets' guides must be written already (global_route -end_incremental). Nets whose M1 or M2 wires meet one of
# the given areas, such as the boxes of new and moved cells, are routed again as well. Where violations remain, the
# nets that they name are repaired in a further round, with every other wire held, up to the given count of
# rounds. Returns a dictionary of the nets routed, the nets held, the held wires that changed, the router's
# violations, the rounds and the router's time in seconds.
proc eco_route {names report {areas {}} {rounds 3}} {
  set block [ord::get_db_block]

  # Keep each wire's shapes
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set before [$net getName] [eco_route_signature $net]
  }

  # Choose the nets to route
  set routed [dict create]
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_route: no net $name"
    }
    dict set routed $name 1
  }
  set for_areas 0
  if {[llength $areas]} {
    dict for {name signature} $before {
      if {![dict exists $routed $name] && [eco_route_meets [$block findNet $name] $areas]} {
        dict set routed $name 1
        incr for_areas
      }
    }
  }
  puts "eco_route: [llength $names] nets to route, $for_areas more whose wires meet the areas"

  set seconds 0
  set all_routed $routed
  for {set round 1} {$round <= $rounds} {incr round} {

    # Take the wires off the nets to route in the first round, and hold the others
    # A later round repairs the named nets from their wires, since a held net's guides can be older than its
    # cells' places: the router stopped with DRT-0218 on one whose wire was taken off.
    if {$round == 1} {
      foreach name [dict keys $routed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    set held [eco_route_hold $routed]
    puts "eco_route: round $round routes [dict size $routed] nets and holds the wires of [llength $held]"

    # Route
    file delete $report
    set start [clock seconds]
    detailed_route -output_drc $report -verbose 1
    incr seconds [expr {[clock seconds] - $start}]
    eco_route_release $held

    # Count the violations, and take the nets that they name into the next round
    set violations 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    puts "eco_route: round $round leaves $violations violations"
    if {$violations == 0 || $round == $rounds} break
    set routed [dict create]
    foreach name [eco_route_report_nets $report] {
      if {[$block findNet $name] ne "NULL"} {
        dict set routed $name 1
        dict set all_routed $name 1
      }
    }
    if {[dict size $routed] == 0} break
  }

  # Count the changed wires
  set changed 0
  set kept 0
  dict for {name signature} $before {
    if {[dict exists $all_routed $name]} continue
    incr kept
    if {[eco_route_signature [$block findNet $name]] ne $signature} {
      incr changed
    }
  }
  puts "eco_route: [dict size $all_routed] nets routed in $seconds s over $round rounds, $violations violations,\
    $changed of $kept held wires changed"
  return [dict create routed [dict size $all_routed] held $kept changed $changed violations $violations \
    rounds $round seconds $seconds]
}
