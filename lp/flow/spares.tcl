proc signal_terms {master io_type} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type ? [$mterm getName] : [continue]}
  }
}

# A cluster of every spare cell and its tie cells on each grid point of the core whose row can hold
# it clear of macros and blockages. Inputs share tie cells in groups of up to loads.
proc place_spares {cells tie pitch loads} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tie_master [$db findMaster $tie]
  if {$tie_master eq "NULL"} { error "spares: no master $tie" }
  set tie_output [lindex [signal_terms $tie_master OUTPUT] 0]

  # CLUSTER
  set masters {}
  set inputs 0
  set width 0
  foreach name $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend masters $master
    incr inputs [llength [signal_terms $master INPUT]]
    incr width [$master getWidth]
  }
  set ties [expr {($inputs + $loads - 1) / $loads}]
  incr width [expr {$ties * [$tie_master getWidth]}]
  set height [$tie_master getHeight]

  # GRID
  # Points are centred on the core, so the margins at opposite edges are equal.
  set step [expr {round($pitch * $dbu)}]
  set columns [expr {[$core dx] / $step}]
  set rows [expr {[$core dy] / $step}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]
  set obstacles [lmap blockage [$block getBlockages] { $blockage getBBox }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }

  set cluster 0
  set skipped 0
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $step}]
      set y [expr {$y0 + $row_index * $step}]

      # ROW
      set found ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set found [list $left [$box yMin] [$row getOrient]]
        break
      }
      if {$found eq ""} { incr skipped; continue }
      lassign $found left bottom orient
      set clear 1
      foreach box $obstacles {
        if {$left < [$box xMax] && $left + $width > [$box xMin] && $bottom < [$box yMax] && $bottom + $height > [$box yMin]} {
          set clear 0
          break
        }
      }
      if {!$clear} { incr skipped; continue }

      # CELLS
      # A tie cell is put in line after the spare whose input first needs it.
      set cursor $left
      set tie_count 0
      set held $loads
      set made {}
      set tie_nets {}
      foreach master $masters {
        if {![regexp {^sg13g2_(.+)_[0-9]+$} [$master getName] -> function]} {
          error "spares: no function in the name [$master getName]"
        }
        set inst [odb::dbInst_create $block $master spare_${function}_$cluster]
        if {$inst eq "NULL"} { error "spares: spare_${function}_$cluster exists already" }
        $inst setOrient $orient
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        lappend made $inst
        foreach pin [signal_terms $master INPUT] {
          if {$held == $loads} {
            set tie_inst [odb::dbInst_create $block $tie_master spare_tie_${cluster}_$tie_count]
            set net [odb::dbNet_create $block spare_tie_net_${cluster}_$tie_count]
            [$tie_inst findITerm $tie_output] connect $net
            $tie_inst setOrient $orient
            $tie_inst setLocation $cursor $bottom
            $tie_inst setPlacementStatus PLACED
            incr cursor [$tie_master getWidth]
            lappend made $tie_inst
            lappend tie_nets $net
            incr tie_count
            set held 0
          }
          [$inst findITerm $pin] connect $net
          incr held
        }
      }

      # Repair, the tree builder and the ECO leave cells and nets under dont_touch as they are, so
      # the spares keep their tie cells and no buffer is put on a tie net. A metal-only fix must
      # clear it on a spare first, because the database refuses to disconnect its pins (ODB-0370).
      foreach inst $made { $inst setDoNotTouch 1 }
      foreach net $tie_nets { $net setDoNotTouch 1 }
      incr cluster
    }
  }
  puts "spares: $cluster clusters of [llength $cells] spare cells and $ties tie cells on a $pitch um grid,\
    $skipped grid points skipped at macros and blockages"
}

# Once legal, the spares are made FIRM, so that the legalizations of later stages leave them where
# the report gives them for a metal-only fix.
proc report_spares {path tie} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set counts [dict create]
  set spares 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set kind [expr {[$master getName] eq $tie ? "tie" : "spare"}]
    if {$kind eq "spare"} { incr spares }
    lappend lines [format "%s %s %s %.3f %.3f %s" $kind $name [$master getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  if {!$spares} { error "spares: no spare cell in the design" }

  file mkdir [file dirname $path]
  set report [open $path w]
  puts $report "# kind name master x_um y_um orientation, after legalization"
  puts $report [join [lsort -dictionary $lines] \n]
  puts $report "# cells by master"
  foreach master [lsort [dict keys $counts]] { puts $report "count $master [dict get $counts $master]" }
  puts $report [format "total spares %d ties %d area_um2 %.1f" $spares [expr {[llength $lines] - $spares}] $area]
  close $report
  puts [format "spares: %d spare cells and %d tie cells, %.1f um2, in %s" $spares \
    [expr {[llength $lines] - $spares}] $area $path]
}
