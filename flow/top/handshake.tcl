# The net behind any buffers that drive this one.
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Cells inside a unit region that belong to no group join the region's
# group, so that legalization leaves them at the pins in the region. The
# row floorplan's unit regions lie at the stream and kept-box pins.
proc claim_region_cells {} {
  set block [ord::get_db_block]
  set claimed 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach boundary [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          $group addInst $inst
          incr claimed
        }
      }
    }
  }
  puts "regions: $claimed cells joined a unit region"
}
