# Global placement, spare cells and scan stitching
source flow/platform.tcl
read_db $build/pdn.odb
read_modes
set_parasitics
set_cell_limits

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source flow/spares.tcl
source flow/scan.tcl
hold_spares

write_db $build/global_place.odb
