# EXTRACTION
# The routed level's parasitics as sign-off extracts them: OpenROAD's
# extractor reads the DEF that the finish stage wrote, with the kit's rules
# and the kit's via resistances (the -via lines of the platform's setRC.tcl,
# in kOhm there and in ohms on the layers). laypnr's own extractor read the
# same layout up to 12 ps slower inside the tile than sign-off did; this one
# gave a SPEF whose body equals sign-off's byte for byte at both levels
# (make views-check compares them). setRC.tcl gives no V9, which no signal
# net uses. The finish stage runs this in a session of its own, with one
# thread, since the extractor reads the database that the DEF gives.
source flow/common/cells.tcl
read_def $::env(EXTRACT_DEF)
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: setRC.tcl names $name, which the technology does not have"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} {
  error "extract: no via resistance in setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via layers set, [llength [[ord::get_db_block] getNets]] nets, written to $::env(EXTRACT_SPEF)"
