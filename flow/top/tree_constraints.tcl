# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1

# The wires are estimated before the SDC is read, so that the budgets'
# reference register is picked on the tree as it is timed. Picked on a tree
# without wires, it lay 19 ps from the mean on the routed top.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# OUTPUT BUDGETS
# The SDC's output delays against a reference pin become plain numbers
# (flow/common/port_budgets.tcl).
source flow/common/port_budgets.tcl
::port_budgets::read_constraints

# The scan enable is left free, so the shift paths get hold repair as well.
# Both sign-off modes hold it constant, so its own paths to the flops and
# clock gates are never timed and are not timed here either.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_false_path -from [get_ports $::env(SCAN_ENABLE)]
