# Slice power grid

source flow/load.tcl
read_db $build/2_1_floorplan.odb
set_wire_models

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the spine
# The tiles' obstructions cover M1 to M5, so these stop at the tile edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Count the horizontal straps' offsets from the die's south edge
# pdngen counts them from the core, which starts a row above that edge, so
# the M6 and M8 offsets take the row off to keep their straps in place.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]

# M6 and M7 straps over the whole die
# A pair every 5.4 um on M6 takes an eighth of its tracks. With M6 every
# 10.8 um the routed top dropped 6.2% of VDD from the feed points to the
# tile pins, against its 2% share.
# M7 keeps a pair every 21.6 um, because a pair every 5.4 um took almost a
# quarter of its tracks and tripled detailed routing for 0.14 points less drop.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {2.0 - $core_bottom}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts at 78 nm, because pdngen's default array breaks the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# M8 and M9 mesh
# The mesh stands for the cluster's redistribution layers and is fed from M9.
# A pair every 5 um covers almost three quarters of each layer, which
# spreads the current from the feed points 50 um apart.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.0 -offset [expr {2.0 - $core_bottom}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 2.0
add_pdn_connect -grid top -layers {M7 M8}
# Space the V8 cuts at 114 nm, because the default array breaks the deck's via rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M5 supply pins to the M6 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells edp_tile
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

# Place the pins between the straps
source flow/top_pins.tcl

write_db $build/2_2_pdn.odb
