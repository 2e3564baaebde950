# Extraction of a routed database

# Extract in a session of its own, since extraction drops the router's
# patches from the wires and the database must not be written after it.
source flow/load.tcl
set input $::env(EXTRACT_INPUT)
set output $::env(EXTRACT_OUTPUT)
read_db $input
step "Extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output
puts "Wrote $output"
