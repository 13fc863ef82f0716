read_db $env(FLOW_DIR)/5_1_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 32
set chain_limit 600

# Source port of the clock at a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLIP-FLOPS BY DOMAIN
# A synchronizer's first stage travels with its second, which follows it in the chain, so that the
# first stage feeds nothing but the second.
set domains [dict create clk {} pclk {}]
set follower [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1}} continue
  set name [$inst getName]
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    lappend unclocked "$name ($root)"
    continue
  }
  if {[regexp {^(u_encoder\.u_synchronizer|u_clk_reset|u_pclk_reset)\.stage_2(.*)$} $name -> unit bit]} {
    set first [$block findInst $unit.stage_1$bit]
    if {$first eq "NULL"} { error "no first stage for $name" }
    dict set follower [$first getName] $inst
    continue
  }
  dict lappend domains $root $inst
}
if {[llength $unclocked]} { error "flip-flops without clk or pclk: [lrange $unclocked 0 9]" }
dict for {domain flops} $domains {
  puts "scan: $domain has [llength $flops] flip-flops and synchronizer pairs"
}

# CHAINS PER DOMAIN
# pclk gets the last chain alone, on which the functional constraints count, and clk the rest.
set chains_of [dict create clk [expr {$chain_count - 1}] pclk 1]

# ORDER BY PLACE
# Each domain is cut west to east into strips of equal count, one for each chain. A chain climbs
# the west half of its strip and comes down the east half in bands of two rows, so that both its
# ends lie near the test pins on the south edge.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc strip_order {flops band} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed [lmap item $part {
      lassign [centre [lindex $item 0]] x y
      set row [expr {int($y / $band)}]
      list [lindex $item 0] [expr {$direction * $row}] [expr {($row % 2 ? -1 : 1) * $x}]
    }]
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lappend order [lindex $item 0] }
  }
  return $order
}

set chains {}
foreach domain {clk pclk} {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $domain] { list $inst [lindex [centre $inst] 0] }]]
  set count [dict get $chains_of $domain]
  set size [expr {double([llength $flops]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $flops [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
    set order {}
    foreach inst [strip_order [lmap item $part { lindex $item 0 }] $band] {
      lappend order $inst
      if {[dict exists $follower [$inst getName]]} { lappend order [dict get $follower [$inst getName]] }
    }
    if {[llength $order] > $chain_limit} { error "a $domain chain of [llength $order] flip-flops is over $chain_limit" }
    lappend chains [list $domain $order]
  }
}

# STITCHING
# Each flip-flop's SCD takes the Q of the one before it. The first takes scan_in, and the last
# drives the buffer that synthesis left on scan_out.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $name" }
  $bterm getNet
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set old_nets [dict create]
set listing [open $env(FLOW_DIR)/scan_chains.txt w]
puts $listing "chain scan_in scan_out domain flop"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set previous [port_net $scan_in]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { dict set old_nets [[$scd getNet] getName] 1 }
    $scd disconnect
    $scd connect $previous
    set previous [output_net $inst Q]
    puts $listing "$index $scan_in $scan_out $domain [$inst getName]"
  }

  set out_buffer ""
  foreach term [[port_net $scan_out] getITerms] {
    if {[$term isOutputSignal]} { set out_buffer [$term getInst] }
  }
  if {$out_buffer eq "" || ![string match sg13g2_buf_* [[$out_buffer getMaster] getName]]} {
    error "$scan_out is not driven by a buffer"
  }
  set input [$out_buffer findITerm A]
  if {[$input getNet] ne "NULL"} { dict set old_nets [[$input getNet] getName] 1 }
  $input disconnect
  $input connect $previous
  incr index
}
close $listing

# TIES
# The tie cells that held SCD and scan_out low go once nothing reads them, with the buffers that
# placement put behind them.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set readers [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $readers] || [llength [$net getBTerms]]} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} { error "$name is driven by $master and read by nothing" }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend pending [[$input getNet] getName] }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: [llength $chains] chains stitched, $removed tie cells and buffers behind them removed"
foreach chain $chains {
  lassign $chain domain order
  lappend lengths [llength $order]
}
puts "scan: chain lengths [lsort -integer $lengths]"

write_db $env(FLOW_DIR)/5_2_stitch.odb
write_def $env(FLOW_DIR)/5_2_stitch.def
