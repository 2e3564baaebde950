# Planted floorplan fault

# Turn SRAM C of a placed tile to face the wrong way and write the copy, so
# that the floorplan check can be seen to fail on it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set sram [$block findInst u_sram_c/u_ram]
$sram setPlacementStatus PLACED
$sram setOrient MY
puts "floorplan_fault: u_sram_c/u_ram turned to [$sram getOrient]"
write_db $::env(FAULTY)
