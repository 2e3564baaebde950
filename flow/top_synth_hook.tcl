# Top synthesis hook

# Drop the merge width from the tile instances
# The tile is hardened at its default width, and OpenROAD's netlist reader
# takes no parameter on a macro instance.
setparam -unset MERGE_WIDTH t:edp_tile
