# Placed DEF for the layout picture

set build build/$::env(DESIGN)
read_db $build/3_place.odb
write_def $build/3_place.def
