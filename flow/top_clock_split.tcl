# Clock sink grouping shared by the top's tree stage and its balancing session

# Split a list of sinks by location into groups of at most a given size
# Each split halves the group across its longer side.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide > $tall ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}
