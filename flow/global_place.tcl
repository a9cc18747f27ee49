source flow/setup.tcl
load_stage 3_pdn.odb

# Logic fills about 40% of the free rows; a target density of 0.60 keeps each unit together.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Cells that the resizer added need their supply pins joined.
global_connect

write_db $build/4_gpl.odb
