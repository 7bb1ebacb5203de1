read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source flow/common/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would count the driving cell of the clock port into every
# arc, so the view is written from a copy of the constraints without them.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $::env(RESULTS_DIR)/abstract_$::env(CORNERS).sdc w]
puts $copy $text
close $copy
# The views come from the routed level, so the port budgets count from its tree.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/abstract_$::env(CORNERS).sdc
# The database keeps the layout stages' timing aim, and the model would
# take its factors into every arc. The views are the tables' alone.
set_signoff_aim -off

# VIEWS
# One corner a session, so each view has its own corner's clock-to-output.
file mkdir $::env(VIEWS_DIR)
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
