set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  set found [lsort -dictionary $found]
  if {![llength $found]} { error "no instance of $master_name" }
  return $found
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Nearest site edge at or west of x
proc on_site {x} {
  global core_x0 site_width
  expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}
}

proc place_row {names x y orientation gap} {
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + [lindex [size_of $name] 0] + $gap}]
  }
}

proc row_width {names gap} {
  set width [expr {$gap * ([llength $names] - 1)}]
  foreach name $names { set width [expr {$width + [lindex [size_of $name] 0]}] }
  return $width
}

# ECHO MEMORIES
# Set A along the north edge with pins facing south, set B along the south edge mirrored, so both
# face the lane band. The strips start one halo in from the core's west edge.
set echo [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]
if {[llength $echo] != 6} { error "expected six echo memories, found [llength $echo]" }
set echo_height [lindex [size_of [lindex $echo 0]] 1]
set echo_x0 [on_site [expr {$core_x0 + $macro_halo}]]
place_row [lrange $echo 0 2] $echo_x0 [expr {$core_y1 - $echo_height}] R0 $macro_halo
place_row [lrange $echo 3 5] $echo_x0 $core_y0 MX $macro_halo

# GRID MEMORIES
# Banks 0 and 1 north-east, banks 2 and 3 south-east, ending at the core's east edge.
set grid [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $grid] != 4} { error "expected four grid memories, found [llength $grid]" }
set grid_height [lindex [size_of [lindex $grid 0]] 1]
set grid_x0 [on_site [expr {$core_x1 - [row_width [lrange $grid 0 1] $macro_halo]}]]
place_row [lrange $grid 0 1] $grid_x0 [expr {$core_y1 - $grid_height}] R0 $macro_halo
place_row [lrange $grid 2 3] $grid_x0 $core_y0 MX $macro_halo

# ROW FIFO
# At the core's east edge, either side of a 100 um channel at mid-height, pins facing the channel.
set fifo [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $fifo] != 2} { error "expected two FIFO memories, found [llength $fifo]" }
lassign [size_of [lindex $fifo 0]] fifo_width fifo_height
set fifo_x0 [on_site [expr {$core_x1 - $fifo_width}]]
set middle [expr {($core_y0 + $core_y1) / 2}]
place_row [lindex $fifo 0] $fifo_x0 [expr {$middle + 50}] R0 0
place_row [lindex $fifo 1] $fifo_x0 [expr {$middle - 50 - $fifo_height}] MX 0

# HALOS
# Each macro gets a placement blockage of one halo all round, clipped to the core, and is fixed.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
  $inst setPlacementStatus FIRM
}
