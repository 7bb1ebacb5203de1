# Repairs and reports aim at sign-off's reading of the layout, which times
# by the Liberty tables on extracted wires, with no crosstalk. The timer's
# default factors foretell coupling that sign-off does not count, and read
# setup 80 to 160 ps below it on the top.
set_signoff_aim -placed
