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
  if {![llength $items]} { return "" }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} { lappend shown "and [expr {[llength $items] - 5}] more" }
  return " ([join $shown {, }])"
}

# Runs a read and turns its error into a failed verdict
proc reads {what script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict 0 "$what ($message)"
    return 0
  }
  verdict 1 $what
  return 1
}

source [file dirname [info script]]/../flow/settings.tcl
set part $env(CHECK)
set views $env(VIEWS)
set top $env(TOP)
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : ""}]

# REFERENCE
# The final DEF gives the die, the ports and the cell count that the views must carry.
set die {}
set ports {}
set supplies {}
set components 0
set fills 0
set section ""
set channel [open $env(REFERENCE_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    continue
  }
  if {[regexp {^(COMPONENTS|PINS) \d+ ;} $line -> section]} continue
  if {$line eq "END PINS"} break
  if {$line eq "END COMPONENTS"} {
    set section ""
    continue
  }
  if {$section eq "COMPONENTS" && [regexp {^\s+- \S+ (\S+)} $line -> master]} {
    incr components
    if {$master in $fill_cells} { incr fills }
  } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) \+ NET .*\+ DIRECTION (\S+) \+ USE (\S+)} $line -> name direction use]} {
    if {$use in {POWER GROUND}} {
      dict set supplies $name $use
    } else {
      dict set ports $name [string tolower $direction]
    }
  }
}
close $channel
if {![llength $die] || ![dict size $ports] || ![dict size $supplies] || !$components} {
  puts "FAIL the reference $env(REFERENCE_DEF) reads (die '$die', [dict size $ports] ports, [dict size $supplies] supplies, $components cells)"
  exit 1
}
set cells [expr {$components - $fills}]

proc read_cell_views {} {
  global env
  foreach lef $env(LEFS) { read_lef $lef }
  foreach lib $env(LIBS) { read_liberty $lib }
}

# Driver pins without parasitics, leaving out those whose net has no load, such as unused
# flip-flop outputs and unread ports, which have no wire and so no SPEF section
proc unannotated_drivers {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing {}
  set counted 0
  set partial -1
  set listing 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set counted 1
      set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set listing 0
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      if {![llength $pin]} {
        lappend missing "$name (unknown)"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] + [llength $outputs]} { lappend missing $name }
    } elseif {[string trim $line] ne ""} {
      lappend missing "unparsed: $line"
    }
  }
  if {!$counted || $partial < 0} { lappend missing "no count of unannotated or partially annotated drivers" }
  if {$partial > 0} { lappend missing "$partial partially annotated" }
  return $missing
}

# Timing groups of each pin in a Liberty file: related pin, type, whether the group holds early
# times, and the numbers of its tables
proc liberty_arcs {path} {
  set arcs [dict create]
  set groups {}
  set pin ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $text -> group argument]} {
      lappend groups $group
      if {$group in {pin bus}} { set pin [string trim $argument {"}] }
      if {$group eq "timing"} { set arc [dict create related "" type "" early 0 values {}] }
      continue
    }
    if {$text eq "\}"} {
      if {[lindex $groups end] eq "timing"} { dict lappend arcs $pin $arc }
      set groups [lrange $groups 0 end-1]
      continue
    }
    if {"timing" ni $groups} continue
    if {[regexp {^related_pin\s*:\s*"([^"]*)"} $text -> related]} {
      dict set arc related $related
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $text -> type]} {
      dict set arc type $type
    } elseif {[string match "sdf_cond*" $text]} {
      dict set arc early 1
    } elseif {[lindex $groups end] in {cell_rise cell_fall rise_constraint fall_constraint}} {
      foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [regsub {^values\s*\(} $text ""]] {
        dict lappend arc values $number
      }
    }
  }
  close $channel
  return $arcs
}

set status [catch {
  switch $part {

    layout {
      # LEF
      read_lef $env(TECH_LEF)
      set lef $views/$top.lef
      reads "the block LEF $lef reads" { read_lef $lef }
      set master [[ord::get_db] findMaster $top]
      verdict [expr {$master ne "NULL"}] "the LEF holds the macro $top"
      if {$master eq "NULL"} { error "no macro to check" }
      set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
      set width [expr {[$master getWidth] / $dbu}]
      set height [expr {[$master getHeight] / $dbu}]
      lassign $die die_width die_height
      verdict [expr {[$master getType] eq "BLOCK"}] "the macro is of class BLOCK ([$master getType])"
      verdict [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] \
        [format "the macro is the size of the die, %.3f x %.3f um (%.3f x %.3f)" $die_width $die_height $width $height]

      set missing {}
      set turned {}
      set bare {}
      foreach {name direction} $ports {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
          lappend missing $name
          continue
        }
        if {[string tolower [$mterm getIoType]] ne $direction} { lappend turned "$name [$mterm getIoType]" }
        set shapes 0
        foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
        if {!$shapes} { lappend bare $name }
      }
      set extra [lmap mterm [$master getMTerms] {
        set name [$mterm getName]
        expr {[dict exists $ports $name] || [dict exists $supplies $name] ? [continue] : $name}
      }]
      verdict [expr {![llength $missing]}] "LEF pin for every port, [dict size $ports] in all[some $missing]"
      verdict [expr {![llength $extra]}] "no LEF pin that the layout lacks[some $extra]"
      verdict [expr {![llength $turned]}] "every LEF pin has its port's direction[some $turned]"
      verdict [expr {![llength $bare]}] "every LEF pin has a shape[some $bare]"

      # Supply pins must run across the die on TopMetal2, where the top joins them.
      set supply_shapes {}
      foreach {name use} $supplies {
        set mterm [$master findMTerm $name]
        set straps 0
        set elsewhere {}
        if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              set layer [[$box getTechLayer] getName]
              if {$layer ne "TopMetal2"} {
                lappend elsewhere $layer
                continue
              }
              lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              if {[$box xMin] == 0 && [$box xMax] == [$master getWidth]} { incr straps }
            }
          }
        }
        verdict [expr {$straps && ![llength $elsewhere]}] \
          "$name pin of use $use with TopMetal2 straps across the die ($straps straps[expr {[llength $elsewhere] ? ", shapes on [lsort -unique $elsewhere]" : ""}])"
      }

      # Every routing layer is obstructed, and TopMetal2 only between the supply straps.
      set obstructed {}
      set covering {}
      foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr obstructed $layer
        if {$layer ne "TopMetal2"} continue
        foreach shape $supply_shapes {
          lassign $shape x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { lappend covering [$box yMin] }
        }
      }
      set open_layers {}
      foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} { lappend open_layers [$layer getName] }
      }
      verdict [expr {![llength $open_layers]}] "every routing layer has an obstruction ([join [dict keys $obstructed] { }])[some $open_layers]"
      verdict [expr {![llength $covering]}] "no TopMetal2 obstruction covers a supply pin[some $covering]"

      # GDS
      # The hand-off GDS is the final one, whole: a GDSII stream that opens with its header, holds
      # the top cell and ends with ENDLIB. Trailing zeros, ENDLIB's last byte among them, are
      # padding.
      set gds $views/$top.gds
      set channel [open $gds rb]
      set stream [read $channel]
      close $channel
      set channel [open $env(FINAL_GDS) rb]
      set final [read $channel]
      close $channel
      set name_record [binary format SSa* [expr {4 + [string length $top] + [string length $top] % 2}] 0x0606 $top]
      set end [string length [string trimright $stream \x00]]
      verdict [expr {[string range $stream 0 3] eq [binary format SS 6 0x0002]}] "the GDS $gds opens with a GDSII header"
      verdict [expr {[string first $name_record $stream] >= 0}] "the GDS holds the cell $top"
      verdict [expr {[string range $stream $end-3 $end-1] eq [binary format H6 000404]}] "the GDS ends with ENDLIB"
      verdict [expr {$stream eq $final}] "the GDS equals the final layout's [file tail $env(FINAL_GDS)] ([string length $stream] bytes)"
      unset stream final
      set summary "layout: read the technology LEF, the block LEF ([dict size $ports] pins, VDD and VSS on TopMetal2) and the GDS"
    }

    block {
      read_lef $env(TECH_LEF)
      read_lef $env(CELL_LEF)
      set lef $views/$top.lef
      reads "the block LEF reads beside the cells" { read_lef $lef }
      read_liberty $env(CELL_LIB)
      set mode $env(MODE)
      set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
      set liberty $views/$library.lib
      reads "the block Liberty $liberty reads" { read_liberty $liberty }
      set lib_cell [get_lib_cells -quiet $library/$top]
      verdict [llength $lib_cell] "library $library holds the cell $top"
      if {![llength $lib_cell]} { error "no cell to check" }

      set lib_ports [dict create]
      foreach pin [get_lib_pins $library/$top/*] { dict set lib_ports [get_name $pin] [get_property $pin direction] }
      set missing {}
      set turned {}
      foreach {name direction} $ports {
        if {![dict exists $lib_ports $name]} {
          lappend missing $name
        } elseif {[dict get $lib_ports $name] ne $direction} {
          lappend turned "$name [dict get $lib_ports $name]"
        }
      }
      set extra [lmap name [dict keys $lib_ports] { expr {[dict exists $ports $name] ? [continue] : $name} }]
      verdict [expr {![llength $missing]}] "Liberty pin for every port, [dict size $ports] in all[some $missing]"
      verdict [expr {![llength $extra]}] "no Liberty pin that the layout lacks[some $extra]"
      verdict [expr {![llength $turned]}] "every Liberty pin has its port's direction[some $turned]"

      # WRAPPER
      # A register on clk drives one input of the block and another captures one output, gs_ready
      # and gs_valid in functional mode, the first chain's ends in shift. Every other port of the
      # block is passed through, bus by bus.
      set launch [expr {$mode eq "shift" ? "scan_in\[0\]" : "gs_ready"}]
      set capture [expr {$mode eq "shift" ? "scan_out\[0\]" : "gs_valid"}]
      set wires [dict create $launch launched $capture captured]
      set buses [dict create]
      foreach {name direction} $ports {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
          dict lappend buses $base $index
          dict set directions $base $direction
        } elseif {![dict exists $wires $name]} {
          dict set buses $name {}
          dict set directions $name $direction
        }
      }
      set declarations {}
      set connections {}
      dict for {name wire} $wires {
        if {![string match {*\[*} $name]} { lappend connections "    .$name\($wire\)" }
      }
      dict for {name indices} $buses {
        set range ""
        set bits $name
        if {[llength $indices]} {
          set indices [lsort -integer -decreasing $indices]
          set range "\[[lindex $indices 0]:[lindex $indices end]\] "
          set bits [lmap index $indices { expr {[dict exists $wires $name\[$index\]] ? [dict get $wires $name\[$index\]] : "$name\[$index\]"} }]
        }
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\([expr {[llength $bits] > 1 ? "{[join $bits {, }]}" : $bits}]\)"
      }
      set wrapper_name ${top}_wrapper
      set wrapper $env(WORK_DIR)/${wrapper_name}_${mode}_$corner.v
      file mkdir $env(WORK_DIR)
      set channel [open $wrapper w]
      puts $channel "module $wrapper_name ([join [concat [dict keys $buses] {launch_d capture_q reset_n}] {, }]);"
      puts $channel [join $declarations \n]
      puts $channel "  input launch_d;\n  input reset_n;\n  output capture_q;\n  wire launched;\n  wire captured;"
      puts $channel "  sg13g2_dfrbp_1 u_launch (.CLK(clk), .D(launch_d), .RESET_B(reset_n), .Q(launched));"
      puts $channel "  $top u_block (\n[join $connections ,\n]);"
      puts $channel "  sg13g2_dfrbp_1 u_capture (.CLK(clk), .D(captured), .RESET_B(reset_n), .Q(capture_q));"
      puts $channel "endmodule"
      close $channel
      reads "the wrapper links the block as a black box" {
        read_verilog $wrapper
        link_design $wrapper_name
      }
      set instance [[ord::get_db_block] findInst u_block]
      set open_pins [lmap name [dict keys $ports] {
        set iterm [$instance findITerm $name]
        expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? $name : [continue]}
      }]
      verdict [expr {![llength $open_pins]}] "every port of the block is a connected pin of its instance[some $open_pins]"

      # The clocks are those of the written constraints of the mode.
      set channel [open $views/${top}_$mode.sdc]
      foreach line [split [read $channel] \n] {
        if {[string match "create_clock *" $line]} { eval $line }
      }
      close $channel
      set paths [list \
        "u_launch/CLK to u_block/$launch" [find_timing_paths -from [get_pins u_launch/CLK] -to [get_pins u_block/$launch] -path_delay max] \
        "u_block/$capture to u_capture/D" [find_timing_paths -through [get_pins u_block/$capture] -to [get_pins u_capture/D] -path_delay max]]
      foreach {what found} $paths {
        set slack [expr {[llength $found] ? [[lindex $found 0] slack] : 1e30}]
        verdict [expr {$slack < 1e20}] [format "a path from %s is timed through the block model (setup slack %s ns)" \
          $what [expr {$slack < 1e20 ? [format %.3f [sta::time_sta_ui $slack]] : "none"}]]
      }
      report_checks -through [get_pins u_block/$capture] -path_delay max -digits 3 -format end
      set summary "block $mode $corner: read the technology and cell LEF, the block LEF, the cells' and the block's Liberty, and timed through a wrapper"

      # SCAN ARCS
      # Chain n runs from scan_in[n] to scan_out[n] on one clock. Its input needs a setup and a hold
      # arc to that clock, and its output a clock-to-output arc that starts no earlier than the
      # clock's shortest tree path and ends within the output budget of the shift constraints.
      if {$mode eq "shift"} {
        set arcs [liberty_arcs $liberty]
        set periods [dict create]
        set budgets [dict create]
        set channel [open $views/${top}_shift.sdc]
        foreach line [split [read $channel] \n] {
          if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} { dict set periods $clock $period }
          if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(scan_out\[\d+\])\}\]$} $line -> delay clock port]} {
            dict set budgets $port [expr {[dict get $periods $clock] - $delay}]
          }
        }
        close $channel
        set chains [dict create]
        set unclocked {}
        set silent {}
        set outside {}
        set delays {}
        foreach {name direction} $ports {
          if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
          set checks [dict create setup_rising {} hold_rising {}]
          foreach arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
            if {[dict exists $checks [dict get $arc type]]} { dict lappend checks [dict get $arc type] [dict get $arc related] }
          }
          set clock [lindex [dict get $checks setup_rising] 0]
          if {$clock eq "" || $clock ni [dict get $checks hold_rising]} {
            lappend unclocked $name
            continue
          }
          dict incr chains $clock
          set output "scan_out\[$chain\]"
          set values {}
          foreach arc [expr {[dict exists $arcs $output] ? [dict get $arcs $output] : {}}] {
            if {[dict get $arc type] eq "rising_edge" && [dict get $arc related] eq $clock} { lappend values {*}[dict get $arc values] }
          }
          set tree {}
          foreach arc [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}] {
            if {[dict get $arc type] eq "min_clock_tree_path"} { lappend tree {*}[dict get $arc values] }
          }
          if {![llength $values]} {
            lappend silent $output
          } elseif {![llength $tree] || ![dict exists $budgets $output]} {
            lappend outside "$output without [expr {[llength $tree] ? "an output budget" : "a tree path of $clock"}]"
          } else {
            set first [tcl::mathfunc::min {*}$values]
            set last [tcl::mathfunc::max {*}$values]
            lappend delays $first $last
            if {$first < [tcl::mathfunc::min {*}$tree] || $last > [dict get $budgets $output]} {
              lappend outside [format "%s %.3f to %.3f ns" $output $first $last]
            }
          }
        }
        set scan_inputs [llength [lsearch -all [dict keys $ports] {scan_in*}]]
        set clocked [join [lmap {clock count} $chains { expr {"$count on $clock"} }] {, }]
        verdict [expr {$scan_inputs && ![llength $unclocked]}] \
          "every scan_in pin has setup and hold arcs to one clock, $scan_inputs in all ($clocked)[some $unclocked]"
        verdict [expr {![llength $silent]}] "every scan_out pin has a clock-to-output arc from its chain's clock[some $silent]"
        verdict [expr {[llength $delays] && ![llength $outside]}] [format \
          "every scan clock-to-output lies between its clock's shortest tree path and its output budget (%s)%s" \
          [expr {[llength $delays] ? [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]] : "none"}] \
          [some $outside]]
      }
    }

    netlist {
      read_cell_views
      set netlist $views/$top.v
      reads "the routed netlist $netlist reads and links" {
        read_verilog $netlist
        link_design $top
      }
      set block [ord::get_db_block]
      set masters {}
      foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
      set found_fills [lmap name $fill_cells { expr {[dict exists $masters $name] ? $name : [continue]} }]
      set count [llength [$block getInsts]]
      verdict [expr {$count == $cells}] "the netlist holds the layout's $cells cells without fill ($count)"
      verdict [expr {![llength $found_fills]}] "no fill cell in the netlist[some $found_fills]"
      set spef $views/${top}_$corner.spef
      reads "the SPEF $spef reads" { read_spef $spef }
      set missing [unannotated_drivers]
      verdict [expr {![llength $missing]}] "every loaded net annotated by [file tail $spef], unannotated drivers [llength $missing][some $missing]"
      set summary "netlist $corner: read the cell and SRAM views, the routed netlist ($count cells) and the SPEF"
    }

    sdc {
      read_cell_views
      read_verilog $views/$top.v
      link_design $top
      read_spef $views/${top}_$corner.spef
      set sdc $views/${top}_$env(MODE).sdc

      # Every query in the file must find something.
      set unmatched {}
      foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query ::checked_$query
        proc $query {args} [string map [list QUERY $query] {
          set found [uplevel 1 [list ::checked_QUERY {*}$args]]
          if {[info level] == 1 && "-quiet" ni $args && ![llength $found]} { lappend ::unmatched "QUERY $args" }
          return $found
        }]
      }
      reads "the $env(MODE) constraints $sdc read on the routed netlist" { read_sdc $sdc }
      foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query {}
        rename ::checked_$query $query
      }
      verdict [expr {![llength $unmatched]}] "every query in the $env(MODE) constraints matches something[some $unmatched]"
      set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
      verdict [expr {$clocks eq {clk pclk}}] "the $env(MODE) constraints define clk and pclk ([join $clocks { }])"
      puts [format "NOTE %s at %s: setup slack %.3f ns, hold slack %.3f ns" $env(MODE) $corner \
        [sta::worst_slack -max] [sta::worst_slack -min]]
      set summary "sdc $env(MODE): read the routed netlist, the $corner SPEF and the written constraints"
    }

    supply {
      foreach lef $env(LEFS) { read_lef $lef }
      set netlist $views/${top}_lvs.v
      reads "the LVS netlist $netlist reads and links" {
        read_verilog $netlist
        link_design $top
      }
      set block [ord::get_db_block]
      set count [llength [$block getInsts]]
      verdict [expr {$count == $cells}] "the LVS netlist holds the layout's $cells cells without fill ($count)"
      set absent [lmap name [dict keys $supplies] { expr {[$block findBTerm $name] eq "NULL" ? $name : [continue]} }]
      verdict [expr {![llength $absent]}] "the LVS netlist has the supply ports [join [dict keys $supplies] { and }][some $absent]"
      set wrong {}
      set joined 0
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          set use [[$iterm getMTerm] getSigType]
          if {$use ni {POWER GROUND}} continue
          set net [$iterm getNet]
          set wanted [expr {$use eq "POWER" ? "VDD" : "VSS"}]
          if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
          } else {
            incr joined
          }
        }
      }
      verdict [expr {$joined && ![llength $wrong]}] "every supply pin of every cell and SRAM is on VDD or VSS, $joined pins[some $wrong]"
      set summary "supply: read the LEF views and the LVS netlist with its supply connections"
    }

    default { error "no part $part" }
  }
} message]

if {$status} {
  verdict 0 "$part [expr {$corner ne "" ? "$corner " : ""}]check ran to its end ($message)"
}
if {$failed} {
  puts "FAIL $part [expr {$corner ne "" ? "$corner " : ""}]with $failed of [expr {$passed + $failed}] items failed"
  exit 1
}
puts "PASS $summary, $passed items"
