# Tile pin placement

# Place the pins on the east edge, above SRAM C
# The spine faces the east edge, and the logic fills the upper east quadrant,
# so the pins keep out of the lower band where SRAM C stands. The placer
# orders them by the cells they connect to.
set pin_bottom 90
set pin_top 180
clear_io_pin_constraints
set_io_pin_constraint -pin_names [get_ports *] -region right:$pin_bottom-$pin_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
