# STAGE FIGURES
proc slack_summary {side scene} {
  set worst 0.0
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  if {!$failing} {
    set first [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$first ne ""} {
      set worst [get_property $first slack]
    }
  }
  return [list $worst $total $failing]
}

proc stage_report {stage {extra ""}} {
  file mkdir $::build/reports
  lassign [slack_summary max slow] setup_worst setup_total setup_failing
  lassign [slack_summary min fast] hold_worst hold_total hold_failing
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      incr cells
    }
  }
  set line [format "%-10s setup WNS %7.3f TNS %9.3f (%d) hold WNS %7.3f TNS %9.3f (%d) cells %d" $stage \
    $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $cells]
  if {$extra ne ""} {
    append line " $extra"
  }
  puts $line
  set out [open $::build/reports/stages.txt a]
  puts $out "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build/reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build/reports/${stage}_hold.rpt
}

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells along a side path. Any that feeds or follows another one is
# taken out, for sizing to finish the repair.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    foreach driver [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
      set driver_cell [get_full_name [get_cells -of_objects $driver]]
      if {[string match rebuffer* $driver_cell]} {
        lappend chained [get_full_name $inst] $driver_cell
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
