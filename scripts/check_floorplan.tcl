set passed 0
set failed 0
proc verdict {ok what} {
  global passed failed
  if {$ok} {
    puts "PASS $what"
    incr passed
  } else {
    puts "FAIL $what"
    incr failed
  }
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
  return [join $shown ", "]
}

read_db $env(DESIGN_DB)
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
source [file dirname [info script]]/../flow/settings.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set stage [file rootname [file tail $env(DESIGN_DB)]]
puts "checking $stage against $env(SDC)"

# CONSTRAINTS
# Every query written in the SDC must find something. Queries inside the sign-off helper's procedures,
# and those that OpenSTA's own commands make with -quiet, are not the SDC's.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {[info level] == 1 && "-quiet" ni $args && ![llength $found]} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
if {[catch {read_sdc $env(SDC)} message]} {
  verdict 0 "the constraints read cleanly ($message)"
} else {
  verdict 1 "the constraints read cleanly"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
verdict [expr {![llength $unmatched]}] "every query in the constraints matches something [some $unmatched]"

# Each mode leaves its unconstrained endpoints in a file. An endpoint that no mode checked so far
# times fails.
# A mode may leave some untimed, as scan shift does the functional outputs.
set report [with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }]
set untimed {}
foreach line [split [string trim $text] \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
  if {[regexp {^  (\S+)$} $line -> pin]} {
    lappend untimed $pin
  } else {
    verdict 0 "the timer's list of unconstrained endpoints reads cleanly (unparsed: $line)"
  }
}
set list_dir [file dirname $env(DESIGN_DB)]/reports
file mkdir $list_dir
set list [open $list_dir/unconstrained_${stage}_$env(SIGNOFF_MODE).txt w]
puts $list [join $untimed \n]
close $list
# The timer lists as unconstrained the ends of paths from ports without a delay, even where a
# set_max_delay bounds them. Those that have a timed path are dropped.
set untimed [lmap pin $untimed {
  set object [get_pins -quiet $pin]
  if {![llength $object]} { set object [get_ports -quiet $pin] }
  set paths [find_timing_paths -to $object -path_delay max]
  expr {[llength $paths] && [[lindex $paths 0] slack] < 1e20 ? [continue] : $pin}
}]
foreach mode $env(MODES_BEFORE) {
  set file $list_dir/unconstrained_${stage}_$mode.txt
  if {![file exists $file]} {
    verdict 0 "the $mode check of $stage ran before this one"
    continue
  }
  set channel [open $file]
  set before [split [string trim [read $channel]] \n]
  close $channel
  set untimed [lmap pin $untimed { expr {$pin in $before ? $pin : [continue]} }]
}
# A mode whose check comes later judges the endpoints that this one leaves untimed.
if {[info exists env(MODES_AFTER)] && $env(MODES_AFTER) ne ""} {
  puts "NOTE [llength $untimed] endpoints untimed in $env(SIGNOFF_MODE) are judged by the check of $env(MODES_AFTER)"
} else {
  verdict [expr {![llength $untimed]}] "every endpoint is constrained in some mode ($env(SIGNOFF_MODE) [join $env(MODES_BEFORE) { }]) [some $untimed]"
}

# OUTLINE
verdict [expr {abs($die_width / $die_height - 2.0) < 0.001}] \
  [format "outline %.2f x %.2f um is 2:1, long axis west to east" $die_width $die_height]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= 20.0 && [tcl::mathfunc::max {*}$margins] < 20.0 + 3.78}] \
  "core lies 20 um inside the die, within one row (margins [join [lmap m $margins {format %.2f $m}] { }] um)"

# MACROS
# Count and x range of each memory kind. The echo strips run from the core's west edge to x 790,
# and the grid strips (two banks and one halo) and the FIFO end at the core's east edge.
# A derivative names its grid memory in PLAN_GRID_MEMORY.
set grid_memory RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists env(PLAN_GRID_MEMORY)]} { set grid_memory $env(PLAN_GRID_MEMORY) }
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set grid_west [expr {$core_east - 2 * 784.48 - 20.0}]
set plan [list \
  RM_IHPSG13_1P_256x16_c2_bm_bist [list 6 [expr {$core_west - 0.5}] 790.5] \
  $grid_memory [list 4 [expr {$grid_west - 0.5}] [expr {$core_east + 0.5}]] \
  RM_IHPSG13_1P_256x32_c2_bm_bist [list 2 [expr {$core_east - 416.64 - 0.5}] [expr {$core_east + 0.5}]]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {master expected} $plan {
  lassign $expected count x0 x1
  set found [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
  verdict [expr {[llength $found] == $count}] "$count instances of $master ([llength $found] found)"
  foreach inst $found {
    set box [$inst getBBox]
    set name [$inst getName]
    set north [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $core_middle}]
    set wanted [expr {$north ? "R0" : "MX"}]
    verdict [expr {[$inst getOrient] eq $wanted}] "$name is $wanted [expr {$north ? {north} : {south}}] of mid-height, pins facing the middle ([$inst getOrient])"
    verdict [expr {[um [$box xMin]] >= $x0 && [um [$box xMax]] <= $x1}] \
      [format "%s lies within x %.1f to %.1f (%.2f to %.2f)" $name $x0 $x1 [um [$box xMin]] [um [$box xMax]]]
  }
}
set fifo [lmap inst $macros { expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" ? $inst : [continue]} }]
if {[llength $fifo] == 2} {
  set boxes [lsort -integer -index 1 [lmap inst $fifo { set b [$inst getBBox]; list [$b yMin] [$b yMax] }]]
  set channel [um [expr {([lindex $boxes 0 1] + [lindex $boxes 1 0]) / 2}]]
  verdict [expr {abs($channel - $core_middle) < 100.0}] [format "the FIFO channel is near mid-height (y %.1f)" $channel]
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    set gap_x [um [expr {max([$far xMin] - [$box xMax], [$box xMin] - [$far xMax])}]]
    set gap_y [um [expr {max([$far yMin] - [$box yMax], [$box yMin] - [$far yMax])}]]
    if {max($gap_x, $gap_y) < $macro_halo - 0.001} { lappend illegal "$name is within the halo of [$other getName]" }
  }
}
verdict [expr {![llength $illegal]}] "every macro is fixed, inside the core, on the grid and clear of the others' halos [some $illegal]"

# HALOS
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} { dict set blocked [[$blockage getInstance] getName] [$blockage getBBox] }
}
set bare {}
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  if {![dict exists $blocked [$inst getName]]} {
    lappend bare [$inst getName]
  } else {
    set cover [dict get $blocked [$inst getName]]
    if {[$cover xMin] > $x0 || [$cover yMin] > $y0 || [$cover xMax] < $x1 || [$cover yMax] < $y1} { lappend bare [$inst getName] }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set c [$cell getBBox]
    if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} { lappend intruders [$cell getName] }
  }
}
verdict [expr {![llength $bare]}] "every macro has a placement blockage over its [format %.0f $macro_halo] um halo [some $bare]"
verdict [expr {![llength $intruders]}] "no standard cell lies in a macro halo [some $intruders]"

# PINS
# Edge of each port by name, with the stretch of that edge where it must stand.
# The north and south gaps lie between the echo strips and the grid strips.
set edges [list \
  {bf_*}                                          west  {0.33 0.67} \
  {ev_* gs_*}                                     east  {0.0 1.0} \
  {s_axi_* enc_* clk pclk rst_n prst_n}           north [list 790 $grid_west] \
  {test_mode scan_en scan_in* scan_out*}          south [list 790 $grid_west]]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "$name on $layer" }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set rule ""
  foreach {patterns side stretch} $edges {
    foreach pattern $patterns { if {[string match $pattern $name]} { set rule [list $side $stretch] } }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no edge in the plan"
    continue
  }
  lassign $rule side stretch
  lassign $stretch from to
  set along [expr {$side in {west east} ? $y / $die_height : $x}]
  if {$edge ne $side || $along < $from || $along > $to} { lappend misplaced "$name on the $edge edge at [format %.1f [expr {$side in {west east} ? $y : $x}]]" }
}
verdict [expr {![llength $misplaced]}] "every port is placed on its edge and stretch, on Metal1 to Metal5 [some $misplaced]"

# ROUTING LAYERS
lassign [split $signal_layers -] lowest highest
set order {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$lowest in $order && $highest in $order}] "the flow routes signals on $signal_layers, within Metal1 to Metal5"
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] ni $order} { lappend high_wires [$net getName]; break }
  }
}
verdict [expr {![llength $high_wires]}] "no signal wire lies above Metal5 [some $high_wires]"

# SCAN
set scan_enable [$block findBTerm scan_en]
# True if the pin reaches the port through buffers and an even number of inverters
proc reaches_port {iterm port} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    if {$port in [$net getBTerms]} { return [expr {!$inverted}] }
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}
# The q-only scan flip-flop serves where nothing reads the inverted output.
set plain {}
set loose {}
set flops 0
set q_only 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|sdfbbp|dlh|dll)} $master] || $master in {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}} { lappend plain [$inst getName] }
  if {$master ni {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} continue
  incr flops [expr {$master ne "sg13g2_slgcp_1"}]
  incr q_only [expr {$master eq "sg13g2_sdfrbpq_1"}]
  if {![reaches_port [$inst findITerm SCE] $scan_enable]} { lappend loose [$inst getName] }
}
if {$q_only} {
  verdict [expr {![llength $plain] && $flops}] "every one of $flops flip-flops is sg13g2_sdfrbp_1 or, $q_only of them, sg13g2_sdfrbpq_1 [some $plain]"
} else {
  verdict [expr {![llength $plain] && $flops}] "every one of $flops flip-flops is sg13g2_sdfrbp_1 [some $plain]"
}
verdict [expr {![llength $loose]}] "every scan and clock-gate test enable comes from scan_en [some $loose]"

# SUPPLY
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} { lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict [expr {![llength $unsupplied]}] "every supply pin is on VDD or VSS [some $unsupplied]"
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
foreach net {VDD VSS} {
  set options [expr {$placed ? {} : {-floorplanning}}]
  set broken [catch {check_power_grid -net $net {*}$options} message]
  verdict [expr {!$broken}] "the $net grid reaches every shape and pin [expr {$broken ? $message : {}}]"
}

# UTILIZATION
# Standard cells and macros over the core, as the plan defines it. The figure is only reported,
# since the 62 % target applies once the outline is fixed at RTL freeze.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization of %s: %.1f %% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2)" \
  $stage [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# A derivative whose outline was fixed at its freeze holds PLAN_UTILIZATION on the floorplan: the
# scan-mapped netlist as the power grid stage leaves it, with the spares of PLAN_SPARES that
# placement adds, against the figure within half a point.
if {[info exists env(PLAN_UTILIZATION)] && $stage eq "4_pdn"} {
  set spare_area 0.0
  set spares 0
  if {![info exists env(PLAN_SPARES)] || ![file readable $env(PLAN_SPARES)]} {
    verdict 0 "the spare list is readable for the utilization"
  } else {
    set channel [open $env(PLAN_SPARES)]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(spare|tie) (\S+) (\S+)} $line -> kind name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          verdict 0 "spare $name has a known master ($master_name)"
          continue
        }
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spares
      } elseif {[string trim $line] ne "" && ![regexp {^(#|count |total )} $line]} {
        verdict 0 "the spare list reads cleanly (unparsed: $line)"
      }
    }
    close $channel
    set figure [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]
    verdict [expr {$spares > 0 && abs($figure - $env(PLAN_UTILIZATION)) <= 0.5}] [format \
      "utilization with %d spare and tie cells (%.0f um2) is %.2f %%, within 0.5 of %s %%" \
      $spares $spare_area $figure $env(PLAN_UTILIZATION)]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
