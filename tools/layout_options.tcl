# Options of laypnr's own, which the layout scripts take from here.

# The hold repair pads every end that meets the margin as well, at several hundred delay cells a
# round; -hold_missed_only mends the ends that miss and no others.
set hold_repair_options {-hold_missed_only}

# The shift simulation dumps the nets of the flat netlist, not the cells' pins; -nets gives each pin
# the activity of its net.
set vcd_options {-nets}

# Power recovery on a routed database moves no cells, since every moved cell costs its nets a new route.
set recovery_options {-skip_cell_moves}
