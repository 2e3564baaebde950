# Tile power grid

source flow/load.tcl
read_db $build/2_1_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M5 straps carry the supply and are the tile's pins, so that M6 and M7 stay
# free over the tile for the top. The rails stop at the SRAM grid's halo, 2 um
# from each SRAM's pin edge, so a strap inside the halo feeds no rail. The
# pitch and offset put a pair just outside the halos on both pin edges, at
# x 20.0 and 60.8 um, so that the cells along those edges are fed from both
# sides. With a pair every 5.4 um from 1.5 um, the nearest straps fell inside
# both halos and the cells beside the SRAM pins dropped 9.7 mV at the STA's
# default activity, against 3.2 mV with this grid (run tile-route-6).
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.1 -offset 3.62
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# Join the SRAMs' M4 supply bars to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build/2_2_pdn.odb
