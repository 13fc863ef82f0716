read_db $env(DESIGN_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lef $env(LEF_OUT)

write_abstract_lef -bloat_occupied_layers $lef.part

# TOPMETAL2 OBSTRUCTION
# The abstract blocks TopMetal2 over the whole die, supply pins included. The top joins its own
# straps to these pins at the die's west and east edges, so the obstruction is cut into bands
# between the straps, each kept 5 um clear of them as wide TopMetal2 needs (TM2.bR).
set clearance 5.0
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend straps [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      } elseif {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        error "supply pin [$bterm getName] has a TopMetal2 shape that reaches neither edge of the die"
      }
    }
  }
}
if {![llength $straps]} { error "no supply pin runs across the die on TopMetal2" }

set x0 [expr {[$die xMin] / $dbu}]
set x1 [expr {[$die xMax] / $dbu}]
set bands {}
set free_from [expr {[$die yMin] / $dbu}]
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap bottom top
  set free_to [expr {$bottom - $clearance}]
  if {$free_to > $free_from} { lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $free_from $x1 $free_to] }
  set free_from [expr {max($free_from, $top + $clearance)}]
}
set die_top [expr {[$die yMax] / $dbu}]
if {$die_top > $free_from} { lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $free_from $x1 $die_top] }

set channel [open $lef.part]
set lines [split [read $channel] \n]
close $channel
set obstruction [lsearch -exact $lines "  OBS"]
set start [lsearch -exact -start $obstruction $lines "    LAYER TopMetal2 ;"]
if {$obstruction < 0 || $start < 0} { error "no TopMetal2 obstruction in the abstract" }
set end [expr {$start + 1}]
while {[string match "*RECT *" [lindex $lines $end]]} { incr end }
set lines [lreplace $lines $start+1 $end-1 {*}$bands]
set channel [open $lef.part w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $lef.part $lef
puts "abstract $lef: [llength $straps] supply straps on TopMetal2, [llength $bands] obstruction bands between them"
