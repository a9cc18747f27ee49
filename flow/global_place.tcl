source flow/setup.tcl
load_stage 3_pdn.odb

# Logic fills about a third of the free rows, so a density of 0.6 keeps port logic near its pads and leaves the channels room to route.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Cells that the resizer added need their supply pins joined.
global_connect

write_db $build/4_gpl.odb
