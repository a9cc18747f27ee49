source flow/setup.tcl
read_db $build/5_place.odb
read_mode_sdc func
source $platform/setRC.tcl
source flow/parasitics.tcl
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# TIMING AT SLOW, MODE FUNC
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# WORST PATHS
# One line a path: slack, clocks, logic stages, start and end.
set table [open $reports/place_worst_paths.txt w]
puts $table [format "%8s  %-9s %-9s %6s  %s" slack launch capture stages "start -> end"]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $pin -> inst] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  puts $table [format "%8.3f  %-9s %-9s %6d  %s -> %s" [get_property $path slack] $launch $capture \
    [expr {max(0, [llength $cells] - 2)}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr flops
    }
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "die_um            %.2f x %.2f" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $summary [format "core_um           %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells             %d" $cells]
puts $summary [format "scan_flops        %d" $flops]
puts $summary [format "cell_area_um2     %.0f" $cell_area]
puts $summary [format "macro_area_um2    %.0f" $macro_area]
puts $summary [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set wns [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
set tns 0.0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set tns [expr {$tns + [get_property $path slack]}]
}
puts $summary [format "setup_wns_ns      %.3f" $wns]
puts $summary [format "setup_tns_ns      %.3f" $tns]
close $summary
puts [exec cat $reports/place_summary.txt]

# PICTURE DATA
# One box a line with its unit, for flow/picture.py.
set units {
  {u_core.port[[]0]*} port0 {u_core.port[[]1]*} port1 {u_core.port[[]2]*} port2 {u_core.port[[]3]*} port3
  {u_core.port[[]4]*} port4 {u_core.port[[]5]*} port5 {u_core.port[[]6]*} local {u_core.u_walk*} walk {u_core.u_directory*} directory {u_core.u_arbiter*} arbiter
  {u_core.u_output*} output {u_core.u_registers*} registers {u_core.u_spi*} registers {u_core.u_mbist*} mbist
}
set boxes [open $reports/place_cells.csv w]
set die [$block getDieArea]
puts $boxes [format "%.3f,%.3f,%.3f,%.3f,die" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set unit sram
  } elseif {[$master isPad] || [string match sg13g2_IOPad* [$master getName]] || [string match bondpad* [$master getName]]} {
    set unit pad
  } elseif {[$master isCore]} {
    set unit other
    foreach {pattern group} $units {
      if {[string match $pattern $name]} {
        set unit $group
        break
      }
    }
  } else {
    continue
  }
  puts $boxes [format "%.3f,%.3f,%.3f,%.3f,%s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $unit]
}
close $boxes
