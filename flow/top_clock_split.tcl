# Clock sink grouping shared by the top's tree stage and its balancing session

# Split a list of sinks by location into groups of at most a given size, and of at most a given span if one is given
# Each split halves the group across its longer side.
proc split_sinks {sinks limit {span 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($span == 0 || [llength $sinks] == 1 || max($wide, $tall) <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$wide > $tall ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}
