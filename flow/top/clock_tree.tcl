# ARRIVALS
# The rising clk edge at a pin, midway between its early and late arrival.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock_tree: no rising clk edge reaches [get_full_name $pin] at $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# The tile's own insertion delay at a corner, midway between the shortest
# and the longest clock tree path of its Liberty view, at the slew at its pin.
proc tile_insertion {corner slew} {
  foreach view $::env([string toupper $corner]_EXTRA_LIBS) {
    if {[file tail $view] eq "$::env(TILE_NAME)_$corner.lib"} {
      set channel [open $view]
      set text [read $channel]
      close $channel
    }
  }
  if {![info exists text]} {
    error "clock_tree: no $corner view of $::env(TILE_NAME)"
  }
  set clock [string first {pin("clk")} $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind" $text $clock]
    if {$clock < 0 || $start < 0
        || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]
        || ![regexp [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> index]} {
      error "clock_tree: the $corner view of $::env(TILE_NAME) has no $kind at clk"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Clock pins of the top's clk registers, without macros and clock gates.
proc top_register_clocks {} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs' clock pins a tree of their own,
# balanced apart from the registers. The pins leave their gated nets before
# the tree is built. Each SRAM then gets a leaf buffer of its own, fed from
# the net that feeds the leaf of its gate's tree nearest to its pins, so it
# is clocked with the registers that write it. On a register leaf its 25 fF
# a pin would slow those registers, and on the gate's output the weak gate
# would slow the whole gated tree. The buffer sits beside the SRAM's clock
# pins: its two pins are most of its load, and with the wire to the leaf on
# its output, as first built, the pins' slew reached 98 ps at the slow corner.
# That wire is then on the feed, whose driver is made as strong as a tile
# branch's buffer where it is weaker: a BUFx3 there gave 77 ps.

# Returns {instance {pins} gate} for each SRAM, after taking its clock pins
# off their net.
proc detach_sram_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::env(GEOM_MACRO) $::env(SCORE_MACRO)]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
        continue
      }
      set gate [[$driver getInst] getName]
      lappend pins [[$iterm getMTerm] getName]
      $iterm disconnect
    }
    if {[llength $pins]} {
      lappend detached [list [$inst getName] $pins $gate]
    }
  }
  puts "clock_tree: the clock pins of [llength $detached] SRAMs detached"
  return $detached
}

# Drivers of the leaf nets below a clock net that reach registers unchanged
# in sense.
proc clock_leaves {net inverted} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
      set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet] $flip]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0 && !$inverted} {
    lappend leaves [[$net getFirstOutput] getInst]
  }
  return $leaves
}

proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set buffers {}
  foreach entry $detached {
    lassign $entry inst_name pins gate_name
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "clock_tree: the clock gate $gate_name of $inst_name is gone"
    }
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y

    set best {}
    foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet] 0] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {[regexp {^BUF} [[$leaf getMaster] getName]] && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance [[$leaf findITerm A] getNet]]
      }
    }
    if {$best eq ""} {
      error "clock_tree: no buffered leaf behind $gate_name for $inst_name"
    }
    set feed [lindex $best 1]

    set name [string map {\\ {} [ _ ] _ . _} $inst_name]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      [$inst findITerm $pin] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer

    # The feed now also carries the wire to the SRAM's buffer, so a weak
    # driver of the tree is raised to the drive of the tile branches.
    set driver [[$feed getFirstOutput] getInst]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> drive flavour]
        && $drive < $::env(SRAM_FEED_MIN_DRIVE)} {
      set stronger [[ord::get_db] findMaster [regsub {_R$} $::env(TILE_CLOCK_BUFFER) _$flavour]]
      puts "clock_tree: [$driver getName] [[$driver getMaster] getName] -> [$stronger getName] for $inst_name"
      $driver swapMaster $stronger
    }
  }
  return $buffers
}

# TILE CLOCK PINS
# The tile pins leave the tree while it is built, so it is balanced for the
# top's registers alone. Each tile pin then gets a branch of its own from a
# buffer beside the root, with repeaters along its wire. A chain of delay
# buffers between the root and the register tree holds the top's registers
# back until they meet the latest tile's registers at the slow corner, that
# tile being fed straight from the root. Every other tile is fed from the
# stage of the chain that brings its registers nearest the top's.

proc detach_tile_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_NAME)} {
      set iterm [$inst findITerm clk]
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return $detached
}

# The slow arrival at a tile's registers less that at the top's registers.
# The top's mean moves with the probe register, since every stage of the
# chain moves the whole register tree.
proc tile_offset {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/clk]
  set top [expr {$::clock_tree::top + [clock_arrival $::clock_tree::probe slow] - $::clock_tree::probe_base}]
  return [expr {[clock_arrival $pin slow] + [tile_insertion slow [get_property $pin slew_max]] - $top}]
}

proc tile_offsets {tiles} {
  detailed_placement
  estimate_parasitics -placement
  return [lmap iterm $tiles {tile_offset $iterm}]
}

proc balance_tile_clocks {tiles root_net} {
  namespace eval ::clock_tree {}
  set block [ord::get_db_block]
  set tile_master [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)]
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set location [[[$root_net getFirstOutput] getInst] getLocation]

  estimate_parasitics -placement
  set ::clock_tree::top [mean_clock_arrival clk slow]
  set ::clock_tree::probe [lindex [top_register_clocks] 0]
  set ::clock_tree::probe_base [clock_arrival $::clock_tree::probe slow]

  # Tile branches from the root
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }
  set buffers {}
  set branch_nets {}
  foreach iterm $tiles {
    regexp {\[(\d+)\\?\]} [[$iterm getInst] getName] -> index
    set buffer [odb::dbInst_create $block $tile_master clkbuf_tile_$index]
    set output [odb::dbNet_create $block clknet_tile_$index]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict set buffers $iterm $buffer
    lappend branch_nets clknet_tile_$index
  }
  set branch_cells [get_cells [lmap buffer [dict values $buffers] {$buffer getName}]]
  set_dont_touch $branch_cells
  clock_tree_synthesis -clk_nets [get_nets $branch_nets]
  unset_dont_touch $branch_cells
  set gap [tcl::mathfunc::max {*}[tile_offsets $tiles]]

  # Delay chain
  set chain [list $root_net]
  while {$gap > 0} {
    set end [lindex $chain end]
    set stage [odb::dbInst_create $block $delay_master clkbuf_delay_[llength $chain]]
    set output [odb::dbNet_create $block clknet_delay_[llength $chain]]
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$stage findITerm A] connect $end
    [$stage findITerm Y] connect $output
    $stage setLocation {*}$location
    $stage setPlacementStatus PLACED
    set next [tcl::mathfunc::max {*}[tile_offsets $tiles]]
    if {abs($next) > abs($gap)} {
      foreach iterm $tree_loads {
        $iterm disconnect
        $iterm connect $end
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      break
    }
    lappend chain $output
    set gap $next
  }
  puts "clock_tree: [expr {[llength $chain] - 1}] delay stages between the root and the register tree"

  # Each tile on its stage
  dict for {iterm buffer} $buffers {
    set best {}
    foreach net $chain {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set offset [tile_offset $iterm]
      if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $net]
      }
    }
    lassign $best offset net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    puts [format "clock_tree: %s/clk fed from %s, %+.1f ps from the top's registers at slow" \
      [string map {\\ {}} [[$iterm getInst] getName]] [$net getName] $offset]
  }

  # The chain and every cell of the branches
  set cells [lmap net [lrange $chain 1 end] {[$net getFirstOutput] getInst}]
  foreach iterm $tiles {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      lappend cells $inst
      if {[lsearch -exact [dict values $buffers] $inst] >= 0} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $cells
}

# PORT REGISTERS
# Sign-off holds the registers on paths to and from the ports within a share
# of the period of the mean clock arrival, at every corner. The tree builder
# balances all sinks alike and knows nothing of that, and repair buffers tree
# nets one at a time after it. In the clock station's first layout, repair at
# global routing put two and three buffers on two of the three branches below
# the trunk, and the loader's port registers came 68 ps early. Early leaves
# get delay buffers here. Late port registers cannot be mended that way, so
# global routing stops on a layout whose port registers stay over the limit.

# Clock pins of the top's clk registers that an input drives or that drive an
# output. The clocks, the scan enable and the resets lead to no port budget.
proc port_register_clocks {} {
  set skip [concat $::env(SCAN_ENABLE) $::env(SYNTH_RESETS)]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set registers [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [top_register_clocks] {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each port register's distance from the mean arrival of the tree's sinks, as
# sign-off takes it, worst first.
proc port_offsets {pins corner} {
  set mean [mean_clock_arrival clk $corner]
  set offsets [lmap pin $pins {list [expr {[clock_arrival $pin $corner] - $mean}] $pin}]
  return [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] {*}$entry}]]
}

proc port_skew_limit {} {
  return [expr {[get_property [get_clocks clk] period] * $::env(PORT_SKEW_PERCENT) / 100.0}]
}

# The clock input of the cell that drives a register's clock pin.
proc leaf_input {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    return ""
  }
  set leaf [$leaf getInst]
  set master [[$leaf getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    return [$leaf findITerm A]
  } elseif {[regexp {^ICG} $master]} {
    return [$leaf findITerm CLK]
  }
  return ""
}

# Puts a delay buffer in front of every leaf that drives a port register more
# than the target early at the slow corner, where the leaf's latest port
# register stays within the target once the earliest is brought to it, and
# runs update, which must legalize and estimate the wires again. Returns the
# new buffers.
proc balance_port_registers {target prefix update} {
  set block [ord::get_db_block]
  set pins [port_register_clocks]
  set buffers {}
  for {set round 1} {$round <= $::env(PORT_SKEW_ROUNDS)} {incr round} {
    set leaves {}
    foreach entry [port_offsets $pins slow] {
      lassign $entry distance offset pin
      set input [leaf_input $pin]
      if {$input ne ""} {
        dict lappend leaves $input $offset
      }
    }
    set added {}
    dict for {input offsets} $leaves {
      set early [expr {-[tcl::mathfunc::min {*}$offsets]}]
      set late [tcl::mathfunc::max {*}$offsets]
      if {$early <= $target || $late + $early - $target > $target} {
        continue
      }
      set leaf [$input getInst]
      set name [string map {\\ {}} [$leaf getName]]/[[$input getMTerm] getName]
      set location [lmap value [$leaf getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
      set index [expr {[llength $buffers] + [llength $added]}]
      lappend added [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins $name] \
        -location $location -buffer_name ${prefix}_$index -net_name clknet_${prefix}_$index]
      puts [format "clock_tree: %s gets a delay buffer, its port registers %.1f to %+.1f ps from the mean" \
        $name [expr {-$early}] $late]
    }
    if {![llength $added]} {
      break
    }
    set_dont_touch $added
    lappend buffers {*}$added
    uplevel #0 $update
  }
  puts "clock_tree: [llength $buffers] delay buffers for the port registers"
  return $buffers
}

proc check_port_skew {} {
  set limit [port_skew_limit]
  set pins [port_register_clocks]
  foreach corner $::env(CORNERS) {
    set offsets [port_offsets $pins $corner]
    lassign [lindex $offsets 0] distance offset pin
    set over 0
    foreach entry $offsets {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    puts [format "clock_tree: %s port skew %.1f ps at %s, limit %.1f, %d of %d port registers over" \
      $corner $distance [get_full_name $pin] $limit $over [llength $pins]]
    if {$over > 0} {
      error "clock_tree: $over port registers lie over [format %.1f $limit] ps from the mean clock arrival at $corner"
    }
  }
}

# REPORT
# Arrivals of the top's registers, and of each tile's registers as its pin
# arrival and its own insertion delay, at each corner.
proc report_clock_balance {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set registers [top_register_clocks]
  foreach corner $::env(CORNERS) {
    set arrivals [lmap pin $registers {clock_arrival $pin $corner}]
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%s: top registers %d, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $corner \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    set ports [lsort -real [lmap pin [port_register_clocks] {clock_arrival $pin $corner}]]
    set sinks [mean_clock_arrival clk $corner]
    puts $channel [format "%s: port registers %d, arrival %.1f to %.1f ps, %+.1f to %+.1f from the mean of the tree's sinks %.1f" \
      $corner [llength $ports] [lindex $ports 0] [lindex $ports end] [expr {[lindex $ports 0] - $sinks}] \
      [expr {[lindex $ports end] - $sinks}] $sinks]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(TILE_NAME)} {
        continue
      }
      set pin [get_pins [string map {\\ {}} [$inst getName]]/clk]
      set arrival [clock_arrival $pin $corner]
      set insertion [tile_insertion $corner [get_property $pin slew_max]]
      puts $channel [format "%s: %s pin %.1f ps, insertion %.1f, registers %.1f, %+.1f from the mean" $corner \
        [get_full_name $pin] $arrival $insertion [expr {$arrival + $insertion}] \
        [expr {$arrival + $insertion - $mean}]]
    }
  }
  close $channel
}
