source flow/setup.tcl
source flow/stage.tcl
source flow/release_1.2/lib/recovery.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
set_thread_count 8
route_settings
set_placement_padding -global -left 1 -right 1

# The output pads' outside pins carry the 5 pF board load, beyond any pad's Liberty limit, and sign-off holds them to
# the pad's tables instead, so they are not counted here.
proc electrical_violations {} {
  set file $::build/reports/grt_repair_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set stream [open $file]
  set count [llength [lsearch -all -inline -not [regexp -all -inline -line {^\S+.*\(VIOLATED\)$} [read $stream]] u_pad_*/pad*]]
  close $stream
  return $count
}

# DOWNSIZING WITH A SLACK GUARD
# Release 1.2: before the electrical rounds, cells on paths with positive setup slack are sized down where the
# estimates hold (repair_timing -recover_power, which keeps each path's slack positive). Pads, clock tree cells,
# clock gates, delay and hold cells, tie cells, drivers of SRAM inputs and drivers of nets whose pins span over
# 300 um (routes round the SRAM block ran 1.16 to 1.83 times their estimate over 400 um) are held as they are.
set block [ord::get_db_block]
estimate_parasitics -global_routing
stage_report grt_before_downsizing
# recovery.py lists the held cells from the stage's input database.
exec openroad -python -exit -no_init -threads 4 flow/release_1.2/lib/recovery.py guard $build/$::env(STAGE_INPUT) \
  $build/reports/downsizing_guard.txt >@ stdout 2>@ stderr
set stream [open $build/reports/downsizing_guard.txt]
set guarded {}
foreach name [split [string trim [read $stream]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "downsizing guard names $name, which the database does not hold"
  }
  lappend guarded $inst
}
close $stream
puts "downsizing: [llength $guarded] cells held"
foreach inst $guarded {
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_timing -recover_power 100 -verbose
detailed_placement
global_route -end_incremental
foreach inst $guarded {
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
stage_report grt_downsized

# ELECTRICAL REPAIR ON ROUTED NETS
# Repair after global routing estimates the nets that it changes on Steiner trees until the incremental route ends.
# Those that reach SRAM pins in other channels then detour round the block: after the first repair 284 pins were
# over their limits at slow, the SRAM data inputs most (runs/global_route_repair.rst). Each round repairs the nets
# on their new routes, until none is left or three rounds have run.
estimate_parasitics -global_routing
set previous ""
foreach round {1 2 3} {
  set violations [electrical_violations]
  puts "electrical round $round: $violations pins over their slew, capacitance or fanout limit"
  if {$violations == 0 || ($previous ne "" && $violations >= $previous)} break
  set previous $violations
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
stage_report grt_electrical "violations [electrical_violations]"

# SETUP AND HOLD
global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap,buffer,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
# The new buffers leave a few global-route cells congested (GRT-0115). The detailed router resolves them; a full
# global route again took 80 congestion iterations and still left 2 overflowed edges.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# ANTENNAS
# Antennas on the new nets are left to the detailed route's antenna rounds. Repaired here, each of the global
# router's antenna passes reran its 80 congestion iterations on the crowded design, over half an hour a pass.
set antennas [check_antennas -report_file $build/reports/grt_repair_antennas.rpt]

estimate_parasitics -global_routing
stage_report grt_repair "antennas $antennas electrical [electrical_violations]"
write_db $build/7_grt_repair.odb
