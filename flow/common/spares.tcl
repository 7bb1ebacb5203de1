# SPARE CELLS
# Procs of the spare stage, which stands between global placement and scan
# stitching. A cluster is a fixed group of cells in two abutting rows, its
# cells named spare_K_ROLE. SPARE_CLUSTER lists each role as
# ROLE:CELL:ROW:TIE, where ROW is 0 for the lower row and 1 for the upper,
# and TIE names the tie cell (lo or hi) that takes every input of the gate.
# The flop's data input is tied; its clock pin joins the clock net of its
# region before the tree is built, its scan enable the scan enable, and the
# stitch puts its scan input on a chain.

proc spare_roles {} {
  set roles {}
  foreach entry $::env(SPARE_CLUSTER) {
    lassign [split $entry :] role cell row tie
    lappend roles [list $role ${cell}_ASAP7_75t_$::env(SPARE_FLAVOUR) $row $tie]
  }
  return $roles
}

# Intervals of each row that fixed cells, macros and hard blockages take, by
# row index, in database units.
proc spare_taken {block rows} {
  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER} || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend boxes [$blockage getBBox]
    }
  }
  set index 0
  foreach row $rows {
    set rbox [$row getBBox]
    set list {}
    foreach box $boxes {
      if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]
          && [$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin]} {
        lappend list [list [$box xMin] [$box xMax]]
      }
    }
    dict set taken $index $list
    incr index
  }
  return $taken
}

# True when [x0, x1) lies inside the row and clear of its taken intervals.
proc spare_free {row taken x0 x1} {
  set box [$row getBBox]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
    return 0
  }
  foreach interval $taken {
    lassign $interval a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# Places one cluster with its lower left corner on a site as near as it can
# to (x, y) in database units: the lower row is the row nearest y whose
# upper neighbour abuts it, and x moves a site at a time to either side
# until both rows are free. Returns the cluster's instances.
proc spare_cluster {block rows index x y clock_net} {
  set db [ord::get_db]
  set roles [spare_roles]
  set width {0 0}
  foreach role $roles {
    lassign $role name master row
    set m [$db findMaster $master]
    if {$m eq "NULL"} {
      error "spares: no master $master"
    }
    lset width $row [expr {[lindex $width $row] + [$m getWidth]}]
  }
  set span [expr {max([lindex $width 0], [lindex $width 1])}]

  # Rows ordered by their distance from y, each with the row right above it.
  set pairs {}
  foreach i [dict keys $::spare_rows_at] {
    lassign [dict get $::spare_rows_at $i] xmin xmax ymin ymax
    if {$xmin > $x || $xmax < $x || ![dict exists $::spare_rows_by_y $ymax]} {
      continue
    }
    foreach j [dict get $::spare_rows_by_y $ymax] {
      lassign [dict get $::spare_rows_at $j] uxmin uxmax uymin uymax
      if {$uxmin <= $x && $uxmax >= $x} {
        lappend pairs [list [expr {abs(($ymin + $uymax) / 2 - $y)}] $i $j]
      }
    }
  }
  set pairs [lsort -integer -index 0 $pairs]
  set site [[[lindex $rows 0] getSite] getWidth]
  foreach pair $pairs {
    lassign $pair -> i j
    set lower [lindex $rows $i]
    set upper [lindex $rows $j]
    set origin [lindex [$lower getOrigin] 0]
    set start [expr {$origin + round(($x - $span / 2 - $origin) / double($site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set x1 [expr {$x0 + $span}]
        if {[spare_free $lower [dict get $::spare_taken $i] $x0 $x1]
            && [spare_free $upper [dict get $::spare_taken $j] $x0 $x1]} {
          return [spare_build $block $index [list $lower $upper] [list $i $j] $x0 $clock_net]
        }
      }
    }
  }
  error "spares: no room for cluster $index near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

proc spare_build {block index rows indices x0 clock_net} {
  set db [ord::get_db]
  set next [list $x0 $x0]
  set ties {}
  set insts {}
  foreach role [spare_roles] {
    lassign $role name master row
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]
    set r [lindex $rows $row]
    $inst setOrient [$r getOrient]
    $inst setLocation [lindex $next $row] [lindex [$r getOrigin] 1]
    $inst setPlacementStatus FIRM
    lset next $row [expr {[lindex $next $row] + [[$inst getMaster] getWidth]}]
    dict set insts $name $inst
  }
  # The rows' intervals grow by the cluster, so that the next one keeps clear.
  foreach row {0 1} i $indices {
    dict lappend ::spare_taken $i [list $x0 [lindex $next $row]]
  }

  # Ties first, then every input of each gate on its tie's net.
  foreach role [spare_roles] {
    lassign $role name master row tie
    set inst [dict get $insts $name]
    if {[regexp {^TIE(LO|HI)} $master -> level]} {
      set net [odb::dbNet_create $block spare_${index}_[string tolower $level]]
      [$inst getFirstOutput] connect $net
      dict set ties [string tolower $level] $net
    }
  }
  foreach role [spare_roles] {
    lassign $role name master row tie
    set inst [dict get $insts $name]
    if {[regexp {^TIE} $master]} {
      $inst setDoNotTouch 1
      continue
    }
    if {![dict exists $ties $tie]} {
      error "spares: role $name names no tie cell '$tie'"
    }
    set flop [regexp {^SDF} $master]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$flop} {
        # The flop keeps its clock and scan pins for the tree and the chain.
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect [$block findNet $::env(SCAN_ENABLE)] }
          SI { }
          default { $iterm connect [dict get $ties $tie] }
        }
      } else {
        $iterm connect [dict get $ties $tie]
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  return [dict values $insts]
}

# The clock net that a port drives before the tree is built.
proc spare_clock_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no clock port $port"
  }
  return [$bterm getNet]
}

# The rows of the core in a fixed order.
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    lappend rows [list [lindex $origin 1] [lindex $origin 0] $row]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {lindex $entry 2}]
}

# Places clusters at the points of a list of {x y clock} in um, numbered in
# that order, and reports each.
proc spare_place {points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_rows $block]
  set ::spare_taken [spare_taken $block $rows]
  set ::spare_rows_at {}
  set ::spare_rows_by_y {}
  set i 0
  foreach row $rows {
    set box [$row getBBox]
    dict set ::spare_rows_at $i [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    dict lappend ::spare_rows_by_y [$box yMin] $i
    incr i
  }
  set index 0
  set cells 0
  set area 0.0
  foreach point $points {
    lassign $point x y clock
    set insts [spare_cluster $block $rows $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
      [spare_clock_net $block $clock]]
    set xs {}
    set ys {}
    foreach inst $insts {
      set b [$inst getBBox]
      lappend xs [$b xMin] [$b xMax]
      lappend ys [$b yMin] [$b yMax]
      incr cells
      set area [expr {$area + double([$b dx]) * [$b dy] / $dbu / $dbu}]
    }
    puts [format "spares: cluster %d at (%.3f, %.3f) to (%.3f, %.3f) um, aimed at (%.1f, %.1f), clock %s" $index \
      [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}] \
      $x $y $clock]
    incr index
  }
  global_connect
  puts [format "spares: %d clusters, %d cells, %.2f um2" $index $cells $area]
}
