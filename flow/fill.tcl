# Filler cells in every gap of the rows
set previous_stage 15_enables
set stage 16_fill
source flow/load.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $layout_dir/$stage.odb
