# Supply ties for kept cells

# Tie the supply pins of every cell, kept ones too
# global_connect passes over dont_touch cells, so the kept cells are released for it and kept again.
proc tie_supplies {block} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return [llength $kept]
}
