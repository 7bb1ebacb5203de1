source flow/common/cells.tcl
read_def $::env(IMAGE_DEF)

# NETS OF THE CHANGE
# Every signal net on a pin of the ECO's spare cluster, the ties aside, and
# the cells of the cluster.
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {![string match $::env(IMAGE_CELLS) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]
        && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
}
if {[llength $nets] == 0} {
  error "eco picture: no net on $::env(IMAGE_CELLS)"
}
puts "eco picture: [llength $nets] nets"

# The routing of every other net and the fill are hidden.
set script {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
foreach name $nets {
  append script "select -type Net -name {$name} -highlight 0\n"
}
append script "select -type Inst -name {$::env(IMAGE_CELLS)} -highlight 1\n"
append script "save_image -area {$::env(IMAGE_AREA)} -width 1000 $::env(IMAGE_FILE)"
gui::show $script false
