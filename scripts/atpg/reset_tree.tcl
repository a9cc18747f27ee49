source flow/setup.tcl
load_stage final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/final.spef
}
set_propagated_clock [all_clocks]

# RESET BYPASS
# In test mode rst_n reaches the reset pins through each synchronizer's bypass, a path that no sign-off mode times.
set_case_analysis 1 [get_ports test_mode]
set pins [get_pins -hierarchical */RESET_B]
puts "reset pins: [llength $pins]"
report_checks -from [get_ports rst_n] -to $pins -path_delay max -corner slow -unconstrained -group_path_count 1 \
  -fields {fanout cap slew} -digits 3
