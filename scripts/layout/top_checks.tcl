proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
  lappend ::failures $message
}

# ROUTING LAYERS
# Signal wires stay at or under the top routing layer. Supply wires may
# reach the top supply layer.
proc check_routing_layers {block} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel]
  set supply_level [[$tech findLayer $::env(TOP_SUPPLY_LAYER)] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$special ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
          fail "net [$net getName] has wires on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    # A wire has no list of shapes, so the decoder walks it.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $limit} {
          fail "net [$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }
}

# SCAN CHAINS
# Follows each chain from its scan input through buffers, inverters and the
# tiles' chains to the next scan input, and expects to end at its scan
# output. Chains 0 to 3 enter the tiles through one top flop each, pass
# every tile in order and then the top's clk flops, and chain 4 holds the
# pclk flops.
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
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DFF* $master] && $pin eq "D" && [string match $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
      lappend found [list entry $inst]
    } elseif {$master eq $::env(TILE_NAME) && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list tile $inst $chain]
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

# Tiles is a dict from tile index to instance. Every flop is a scan flop but
# the entry flop of each tile chain, which the RTL declares as a plain flop.
proc check_scan_chains {block tiles} {
  set tile_count [dict size $tiles]
  set flops {}
  set plain 0
  set entries {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      if {[string match $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
        dict set entries [$inst getName] 0
      } else {
        incr plain
      }
    }
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    }
  }
  if {$plain > 0} {
    fail "$plain flops have no scan input"
  }
  if {[dict size $entries] != $::env(TILE_CHAINS)} {
    fail "[dict size $entries] entry flops for $::env(TILE_CHAINS) tile chains"
  }

  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set clock [expr {$chain == $::env(SCAN_PCLK_CHAIN) ? "pclk" : "clk"}]
    set expected_tiles [expr {$chain < $::env(TILE_CHAINS) ? $tile_count : 0}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set passed 0
    set entry 0
    set last ""
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain has [llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind object pin_chain
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at $object"
        }
        break
      }
      if {$kind eq "tile"} {
        if {$length > 0 || ($passed == 0 && !$entry) || $pin_chain != $chain || [dict get $tiles $passed] ne $object} {
          fail "chain $chain reaches [$object getName] chain $pin_chain out of turn"
          break
        }
        incr passed
        set net [[$object findITerm scan_out\[$chain\]] getNet]
        continue
      }
      set name [$object getName]
      if {$kind eq "entry"} {
        if {$length > 0 || $passed > 0 || $expected_tiles == 0 || [dict get $entries $name]} {
          fail "chain $chain reaches the entry flop $name out of turn"
          break
        }
        set flop_clock [clock_port [[$object findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
          fail "chain $chain on $clock holds $name on '$flop_clock'"
        }
        dict set entries $name 1
        set entry 1
        set net [[$object findITerm QN] getNet]
        continue
      }
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        fail "chain $chain reaches $name twice or off the scan flops"
        break
      }
      if {$passed != $expected_tiles} {
        fail "chain $chain reaches a top flop after $passed of $expected_tiles tiles"
        break
      }
      set flop_clock [clock_port [[$object findITerm CLK] getNet]]
      if {$flop_clock ne $clock} {
        fail "chain $chain on $clock holds $name on '$flop_clock'"
      }
      dict set flops $name 1
      incr length
      set last $name
      if {[string match spare_*_flop $name]} {
        puts "check: spare flop $name on chain $chain, top flop $length, clock $flop_clock"
      }
      set net [[$object findITerm QN] getNet]
    }
    if {[string match $::env(FIRST_STAGES) $last]} {
      fail "chain $chain ends on the first synchronizer stage $last"
    }
    if {$expected_tiles > 0 && !$entry} {
      fail "chain $chain enters the tiles without its entry flop"
    }
    puts "check: chain $chain passes $passed tiles and holds $length top flops"
  }
  set missed [dict size [dict filter $flops value 0]]
  if {$missed > 0} {
    fail "$missed scan flops are on no chain"
  }
}
