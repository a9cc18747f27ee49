source flow/setup.tcl
load_stage 4_gpl.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired and hold waits for the tree. The passes are bounded:
# a path that sizing and buffering cannot mend goes back to the RTL.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 20 -max_passes 100 -skip_last_gasp
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Cells that the resizer added need their supply pins joined.
global_connect

write_db $build/5_place.odb
