# The slack, startpoint and endpoint of the worst path through an object,
# and whether it starts or ends at a macro with a typical view only.
proc worst_path {object side} {
  set path [find_timing_paths -through $object -path_delay $side]
  if {[llength $path] == 0} {
    return [list - - - -]
  }
  set estimate 0
  set names {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    lappend names [get_full_name $point]
    if {[string first / [get_full_name $point]] >= 0} {
      set master [get_property [get_cells -of_objects $point] ref_name]
      if {$master in $::env(TYPICAL_ONLY_MACROS)} {
        set estimate 1
      }
    }
  }
  return [list [format %.4f [get_property $path slack]] {*}$names $estimate]
}

# One line of a port or pin table: name, direction, then the worst setup
# and the worst hold path.
proc path_fields {object} {
  return [join [list [get_full_name $object] [get_property $object direction] \
    {*}[worst_path $object max] {*}[worst_path $object min]] \t]
}
