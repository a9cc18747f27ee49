source flow/setup.tcl
load_stage 4_gpl.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired and hold waits for the tree. The stock move sequence
# stalled for over five minutes in its first pass here, so the moves are named.
repair_timing -setup -sequence "sizeup,swap,buffer,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp

# Rebuffering can string dozens of small buffers along a side path. Every buffer that feeds or follows another one
# of its kind is taken out, and sizing alone finishes the repair.
set chained {}
foreach inst [get_cells rebuffer*] {
  set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  foreach driver [get_pins -of_objects $input_net -filter "direction == output"] {
    if {[string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
      lappend chained [get_full_name $inst] [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
set chained [lsort -unique $chained]
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Cells that the resizer added need their supply pins joined.
global_connect

write_db $build/5_place.odb
