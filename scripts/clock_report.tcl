set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)

# LIMITS
# The specification's core clock limits at the slow corner; link port registers within 2% of the period of their mean.
set insertion_limit 3.5
set skew_limit 0.6
set port_limit 0.4

proc fail {message} {
  puts "clock-report FAIL: $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}

# SLOW CORNER ONLY
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $database
set ::clock_tree_built 1
foreach file {board func crossings} {
  read_sdc constraints/$file.sdc
}
# The constraints leave clocks ideal; sign-off propagates them through the tree, and so does this report.
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Routed wires are extracted; a placed database gets the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The kit's rules are nominal. Capacitance is scaled by 1.12 for the slow corner, as sign-off does.
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub {\*C_UNIT 1 PF} $text {*C_UNIT 1.12 PF} text]} {
    fail "no *C_UNIT 1 PF line in $spef"
  }
  set stream [open $spef w]
  puts -nonewline $stream $text
  close $stream
  read_spef $spef
  set parasitics extracted
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# LATENCY AT EACH CLOCK PIN
# The late arrival of the rising edge from the clock port, pad included.
proc latencies {clock} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "clock $clock is not defined"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "clock $clock is not propagated"
  }
  set found {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    dict set found [get_full_name $pin] $arrival
  }
  if {![dict size $found]} {
    fail "clock $clock reaches no register"
  }
  return $found
}

proc spread {times} {
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

set failures {}
set out [open $report_file w]
puts $out "database  $database"
puts $out "parasitics  $parasitics, slow corner, mode func"
puts $out ""

# CORE CLOCK
set core [latencies core_clk]
lassign [spread $core] low high mean
set skew [expr {$high - $low}]
puts $out [format "core_clk  %d clock pins" [dict size $core]]
puts $out [format "  insertion  %.3f ns  (limit %.1f)" $high $insertion_limit]
puts $out [format "  earliest   %.3f ns" $low]
puts $out [format "  mean       %.3f ns" $mean]
puts $out [format "  skew       %.3f ns  (limit %.1f)" $skew $skew_limit]
set ranked [lsort -real -stride 2 -index 1 $core]
puts $out "  earliest pins:"
foreach {pin time} [lrange $ranked 0 5] {
  puts $out [format "    %.3f  %s" $time $pin]
}
puts $out "  latest pins:"
foreach {pin time} [lrange $ranked end-5 end] {
  puts $out [format "    %.3f  %s" $time $pin]
}
if {$high > $insertion_limit} {
  lappend failures [format "core_clk insertion %.3f ns over %.1f" $high $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "core_clk skew %.3f ns over %.1f" $skew $skew_limit]
}

# LINK CLOCK AT THE PORT REGISTERS
# Registers that take a port input or drive a port output, on link_clk.
set link [latencies link_clk]
set port_registers {}
set inputs [get_ports -quiet {link*_rx_* local_rx_*}]
set outputs [get_ports -quiet {link*_tx_* local_tx_*}]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  fail "no link or local port found"
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]
set port_times {}
dict for {pin time} $link {
  if {[regsub {/[^/]+$} $pin {} cell] && $cell in $port_registers} {
    dict set port_times $pin $time
  }
}
if {![dict size $port_times]} {
  fail "no link_clk register found on a port path"
}
lassign [spread $link] link_low link_high link_mean
lassign [spread $port_times] port_low port_high port_mean
set port_off [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
puts $out ""
puts $out [format "link_clk  %d clock pins, %d on port paths" [dict size $link] [dict size $port_times]]
puts $out [format "  insertion  %.3f ns, earliest %.3f, skew %.3f" $link_high $link_low [expr {$link_high - $link_low}]]
puts $out [format "  port registers  %.3f to %.3f ns, mean %.3f, skew %.3f" $port_low $port_high $port_mean [expr {$port_high - $port_low}]]
puts $out [format "  farthest from the mean  %.3f ns  (limit %.1f)" $port_off $port_limit]
if {$port_off > $port_limit} {
  lappend failures [format "link_clk port registers %.3f ns from their mean, over %.1f" $port_off $port_limit]
}

puts $out ""
if {[llength $failures]} {
  puts $out "FAIL"
  foreach failure $failures {
    puts $out "  $failure"
  }
} else {
  puts $out "PASS"
}
close $out
set in [open $report_file]
puts [read $in]
close $in
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "clock-report PASS"
