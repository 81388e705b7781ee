# ============================================================================
# strip_crossings.tcl
# Signal nets across cuts of the placed strip
# ============================================================================

# A net counts at a cut when all its cells lie inside the strip and some lie
# on each side of the cut. Nets are grouped by the module that names them,
# or else by their driver's module.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {80 * $dbu}]
set strip_top    [expr {180 * $dbu}]

foreach cut_um {200 262 330} {
  set cut [expr {$cut_um * $dbu}]
  set groups [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
      set location [[$iterm getInst] getLocation]
      lappend xs [lindex $location 0]
      lappend ys [lindex $location 1]
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::min {*}$xs] >= $cut || [tcl::mathfunc::max {*}$xs] <= $cut} continue
    if {[tcl::mathfunc::min {*}$ys] <= $strip_bottom || [tcl::mathfunc::max {*}$ys] >= $strip_top} continue
    set group [lindex [split [$net getName] /] 0]
    if {![string match u_* $group]} {
      set group [lindex [split $driver /] 0]
      if {![string match u_* $group]} {
        set group "top level"
      }
    }
    dict incr groups $group
    incr total
  }
  puts [format "cut at x = %d um: %d nets" $cut_um $total]
  foreach group [lsort [dict keys $groups]] {
    puts [format "  %-24s %6d" $group [dict get $groups $group]]
  }
}
