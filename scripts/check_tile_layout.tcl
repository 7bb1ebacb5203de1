source flow/common/cells.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

# PINS
set pin_layer $::env(PIN_LAYER)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [expr {[$box yMax] == [$die yMax]}]
      if {$layer ne $pin_layer || !$on_edge} {
        lappend failures "pin [$bterm getName] is not on $pin_layer at the north edge"
      }
    }
  }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match DFF* [$master getName]]} {
    incr plain
  }
  if {[string match SDFH* [$master getName]]} {
    dict set flops [$inst getName] 0
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization > $::env(PLACED_UTILIZATION_MAX)} {
  lappend failures [format "utilization %.1f%% is over %s%%" $utilization $::env(PLACED_UTILIZATION_MAX)]
}
if {$plain > 0} {
  lappend failures "$plain flops have no scan input"
}

# SCAN CHAINS
# Follows each chain from its scan input through buffers and inverters to the
# next scan input pin, and expects to end at its scan output.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      # Repair may put any buffer or inverter on a scan net, the clock
      # inverters (CKINVDC) as well.
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_loads $output]
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain has [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $object"
      }
      break
    }
    set name [$object getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend failures "chain $chain reaches $name twice or off the scan flops"
      break
    }
    dict set flops $name 1
    incr length
    if {[string match spare_*_flop $name]} {
      puts "check: spare flop $name on chain $chain, flop $length"
    }
    set net [[$object findITerm QN] getNet]
  }
  puts "check: chain $chain holds $length flops"
}
set missed [dict size [dict filter $flops value 0]]
if {$missed > 0} {
  lappend failures "$missed scan flops are on no chain"
}

# VERDICT
puts [format "check: %d pins, utilization %.1f%%, %d scan flops" \
  [llength [$block getBTerms]] $utilization [dict size $flops]]
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check passed"
