read_db $::env(RESULTS_DIR)/$::env(STITCH_SOURCE).odb
source flow/common/libraries.tcl
source flow/common/scan_chain.tcl

set block [ord::get_db_block]

# Follows a clock net back through clock gates, buffers and inverters to its port.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV)} $master]} {
      return [clock_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a first synchronizer stage off the end of a chain, so that the
# scan output never samples a flop that can be metastable.
proc keep_stage_off_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::env(FIRST_STAGES) [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds first synchronizer stages only"
  }
  set flop [lindex $order $index]
  return [linsert [lreplace $order $index $index] end $flop]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock [list $inst {*}[centre $inst]]
}

# CORE CHAINS
# Chain m runs from scan_in[m] through its entry flop and chain m of every
# tile, then through
# one height band of the top's clk flops, from the east end where the last
# tile's scan outputs lie to the scan pins at the west end. In its band it
# snakes down and up strips as wide as the band is tall. The buffers that
# placement put between the last tile and scan_out[m] go.
set core [lsort -integer -index 2 [dict get $flops clk]]

# ENTRY FLOPS
# Each chain enters the first tile through a plain flop of the RTL, which the
# scan swap left alone, so it is on no list above. Here it is only reported.
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
    lassign [centre $inst] x y
    puts "scan: entry flop [$inst getName] at [format {%.1f %.1f} [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] um"
  }
}

set count [llength $core]
set last_index -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_NAME)
      && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index > $last_index} {
    set last_index $index
    set last_tile $inst
  }
}
for {set chain 0} {$chain < $::env(TILE_CHAINS)} {incr chain} {
  set band [lrange $core [expr {$chain * $count / $::env(TILE_CHAINS)}] \
    [expr {($chain + 1) * $count / $::env(TILE_CHAINS) - 1}]]
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set strip_width [expr {max($high - $low, 1)}]
  set strips {}
  foreach entry $band {
    dict lappend strips [expr {-[lindex $entry 1] / $strip_width}] $entry
  }
  set order {}
  set up 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set entries [lsort -integer -index 2 [dict get $strips $strip]]
    if {!$up} {
      set entries [lreverse $entries]
    }
    lappend order {*}[lmap entry $entries {lindex $entry 0}]
    set up [expr {!$up}]
  }
  set order [keep_stage_off_end $order]

  set source [[$last_tile findITerm scan_out\[$chain\]] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $source
    }
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  remove_unread $old
  $port connect $source
  puts "scan: chain $chain holds [llength $order] top flops after the tiles"
}

# APB CHAIN
# The pclk flops run east along the lower half and back west along the
# upper half, so the chain starts and ends near the scan pins.
set apb [lsort -integer -index 2 [dict get $flops pclk]]
set half [expr {[llength $apb] / 2}]
set east [lsort -integer -index 1 [lrange $apb 0 [expr {$half - 1}]]]
set west [lsort -integer -decreasing -index 1 [lrange $apb $half end]]
set order [keep_stage_off_end [lmap entry [concat $east $west] {lindex $entry 0}]]
set chain $::env(SCAN_PCLK_CHAIN)
connect_chain $order scan_in\[$chain\] scan_out\[$chain\]
puts "scan: chain $chain holds [llength $order] pclk flops"
source flow/common/constraints.tcl

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_2_scan_stitch.def
