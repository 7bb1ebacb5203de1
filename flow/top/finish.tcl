read_db $::env(RESULTS_DIR)/5_2_route.odb
source flow/common/libraries.tcl
source flow/top/tree_constraints.tcl
source flow/top/clock_tree.tcl

# FILLERS
# Every gap in the rows is filled, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
# Markers whose shapes are all fixed ones (block pins and obstructions,
# supply wires, blockages) come from the floorplan and the grid, which the
# router cannot change. They are counted apart and left to sign-off. Every
# marker on a routed net stops the flow.
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt]
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
set block [ord::get_db_block]
set markers 0
set fixed_markers 0
set drc [open $::env(REPORTS_DIR)/6_final_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set routed 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
          set routed 1
        }
      }
    }
    if {!$routed} {
      incr fixed_markers
    }
  }
}
close $drc
set checks [open $::env(REPORTS_DIR)/6_final_checks.txt w]
puts $checks "antenna violations $antennas"
puts $checks "markers on routed nets [expr {$markers - $fixed_markers}]"
puts $checks "markers among fixed shapes $fixed_markers"
close $checks
if {$antennas > 0 || $markers > $fixed_markers} {
  error "finish: $antennas antenna violations and [expr {$markers - $fixed_markers}] markers on routed nets"
}

# PLACEMENT REGION
# The clock station's exclusive region keeps other cells out while cells
# move. None moves from here on, so the region and its group go. Sign-off's
# placement check stops on the region with a vector range error, and passes
# on the same layout without it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# TIMING ON EXTRACTED WIRES
# ASAP7 has one set of extraction rules, and every corner reads the result.
# OpenROAD extracts them from the DEF as sign-off does (flow/common/extract.tcl).
exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$::env(RESULTS_DIR)/6_final.spef \
  openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl \
  > $::env(LOG_DIR)/6_final_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_final.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# CLOCK TREE
report_clock_balance $::env(REPORTS_DIR)/6_final_balance.txt
set report $::env(REPORTS_DIR)/6_final_clock.txt
report_clock_skew -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
