# Second ECO round, on the extraction of the first round's routed database (9_eco.odb).
#
# The first round repairs on the routed extraction, but the nets that it changes are estimated from placement, and
# routed they can come out longer. This round reads those wires' extraction, enlarges the slow drivers, gives back
# hold delay that a path missing setup does not need, and repairs setup and hold by sizing and buffering, so that
# only resized and new cells move and only their nets are routed again.
source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1

# EXTRACTION
# As in the first round (flow/eco.tcl): nominal rules for typical, capacitance scaled by 1.12 at slow and 0.88 at
# fast, and the database written before extraction, which rewrites the routed wires.
proc write_extracted {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/${name}_typ.spef
  set stream [open $::build/${name}_typ.spef]
  set text [read $stream]
  close $stream
  foreach corner {slow fast} scale {1.12 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF line in $::build/${name}_typ.spef"
    }
    set stream [open $::build/${name}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
}

load_stage 9_eco.odb
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
route_settings

proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc legalize_only {free} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

remove_fillers

# PARASITICS
# The first round's extraction for every net; nets that this round changes fall back to the calibrated estimate.
estimate_parasitics -placement
foreach corner {slow typ fast} {
  set spef $build/9_eco_$corner.spef
  if {![file exists $spef]} {
    error "no $spef: the first ECO round writes it"
  }
  read_spef -corner $corner $spef
}
stage_report eco2_input
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco2_input_electrical.rpt

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# BUFFERS IN SERIES ON FAILING PATHS
# The first round removes rebuffer cells driven by rebuffer cells. A rebuffer cell driven by another kind of buffer
# on a path that misses setup at slow is removed here, where the merged net keeps at most 8 loads and its driver is
# not removed too; as in the first round this comes before the incremental route begins, and the merged nets are
# made afresh inside it.
proc is_buffer {cell} {
  return [regexp {^sg13g2_buf_[0-9]+$} [get_property $cell ref_name]]
}
proc input_loads {net} {
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
set series [dict create]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} continue
    set name [get_full_name $cell]
    if {![string match rebuffer* $name] || ![is_buffer $cell]} continue
    set in_net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $in_net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver_cell [get_cells -quiet -of_objects $driver]
    if {[llength $driver_cell] != 1 || ![is_buffer $driver_cell]} continue
    set out_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    dict set series $name [list [get_full_name $driver_cell] [input_loads $in_net] [input_loads $out_net]]
  }
}
# Loads of each kept driver's net as its rebuffer cells are taken out one by one.
set removed {}
set driver_loads [dict create]
foreach name [lsort [dict keys $series]] {
  lassign [dict get $series $name] driver loads own_loads
  if {[dict exists $series $driver]} continue
  if {[dict exists $driver_loads $driver]} {
    set loads [dict get $driver_loads $driver]
  }
  if {$loads - 1 + $own_loads > 8} continue
  dict set driver_loads $driver [expr {$loads - 1 + $own_loads}]
  lappend removed $name
}
set removed_nets {}
foreach name $removed {
  foreach {pin net} [lindex [dict get $before $name] 3] {
    lappend removed_nets $net
  }
}
# remove_buffers with no argument removes every buffer, the clock tree's too.
if {[llength $removed]} {
  remove_buffers {*}$removed
}
set merged {}
foreach name [lsort -unique $removed_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend merged $name
  }
}
puts "buffers in series: [llength $removed] rebuffer cells removed ([join $removed { }]), [llength $merged] merged nets"

proc renew_net {name} {
  set net [$::block findNet $name]
  set fresh [odb::dbNet_create $::block ${name}_renewed]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}

# NETS LEFT WITH ROUTING VIOLATIONS
# Each signal net that the first round's detailed route leaves with a violation is made afresh inside the
# incremental route, so that both routers route it again from its pins.
set drc_report $build/reports/eco_drc.rpt
if {![file exists $drc_report]} {
  error "no $drc_report: the first ECO round writes it"
}
set violation_nets {}
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend violation_nets $name
    }
  }
}
close $stream
set violation_nets [lsort -unique $violation_nets]
puts "nets with routing violations in the first round: [llength $violation_nets] ([join $violation_nets { }])"

global_route -start_incremental
foreach name [lsort -unique [concat $merged $violation_nets]] {
  renew_net $name
}

# SLOW DRIVERS
# The first round's rule (outputs slower than 1.5 ns at slow, or over 0.5 ns at an SRAM input), applied to the
# routed wires, and outputs slower than 0.8 ns on a path that misses setup at slow: a driving buffer of strength 1 or 2
# becomes sg13g2_buf_4 and one of strength 4 becomes sg13g2_buf_8; any other driver gets a sg13g2_buf_4 at its
# output. Sizing alone cannot mend a single-strength gate such as sg13g2_a221oi_1 on a long wire, which took 1.2 ns
# on the arbiter's header path once its registers' clock was balanced. Pad and clock cells keep their drivers, and a
# delay cell keeps its own unless it is slow at an SRAM input.
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.3} continue
  set sram_slow 0
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $load] ref_name]]
        && [get_property $load slew_max] > 0.5} {
      set sram_slow 1
    }
  }
  if {$slew > 1.5 || $sram_slow} {
    dict set slow_drivers [get_full_name $pin] $sram_slow
  }
}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.8
        && ![dict exists $slow_drivers [get_full_name $pin]]} {
      dict set slow_drivers [get_full_name $pin] 0
    }
  }
}
set enlarged 0
set inserted 0
set micron [$block getDbUnitsPerMicron]
dict for {name sram_slow} $slow_drivers {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock] || [string match clock_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_dlygate* $master] && !$sram_slow} {
    continue
  }
  if {[regexp {^sg13g2_buf_[12]$} $master]} {
    replace_cell [get_cells -of_objects $pin] sg13g2_buf_4
    incr enlarged
  } elseif {$master eq "sg13g2_buf_4"} {
    replace_cell [get_cells -of_objects $pin] sg13g2_buf_8
    incr enlarged
  } elseif {![regexp {^sg13g2_buf_(8|16)$} $master]} {
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    incr inserted
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name eco2_drive_$inserted \
      -net_name eco2_drive_net_$inserted -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
}
puts "slow drivers: [dict size $slow_drivers] found, $enlarged buffers enlarged, $inserted buffers inserted"

# SRAM OUTPUTS
# An SRAM output whose net is within 5% of the SRAMs' capacitance limit (0.064 pF for every output, at every corner)
# drives it through a sg13g2_buf_4 beside its pin. Repair on the estimate leaves such a net where its register lies
# in a band beside the block.
set sram_buffers 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [sta::Net_capacitance $net [sta::cmd_scene] max] <= 0.95 * 0.064e-12} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr sram_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name eco2_sram_out_$sram_buffers \
    -net_name eco2_sram_out_net_$sram_buffers -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
puts "SRAM outputs over their capacitance limit: $sram_buffers buffered"

# CLOCK PINS
# A flop's clock pin slower than 0.18 ns at slow, about 140 ps at typical against the specification's 150 ps, gets a
# sg13g2_buf_4 of its own beside it, driven from its leaf net. A leaf group in a channel can span the block's width.
# The limit holds flops only, and the SRAMs' clock pins keep their nets.
set clock_buffers 0
foreach pin [get_pins [all_registers -clock_pins]] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] <= 0.18} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr clock_buffers
  puts [format "clock pin %s: %.3f ns at slow" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name clock_eco2_$clock_buffers \
    -net_name clock_eco2_net_$clock_buffers -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
puts "clock pins over 0.18 ns at slow: $clock_buffers buffered"

# HOLD DELAY ON PATHS THAT MISS SETUP
# Hold repair puts delay cells where a register's output also reaches a near register, and setup repair never
# removes them. Each delay cell on a path that misses setup at slow is made one step smaller (sg13g2_dlygate4sd3_1,
# sd2, sd1, then sg13g2_buf_2) while the worst hold slack through its output stays at 0.05 ns or more at every
# corner.
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_cells [dict create]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || ![string match sg13g2_dlygate4sd* [get_property $cell ref_name]]} continue
    if {[string match clock_* [get_full_name $cell]]} continue
    dict set delay_cells [get_full_name $cell] $pin
  }
}
set smaller 0
dict for {name pin} $delay_cells {
  set cell [get_cells $name]
  set index [lsearch $delay_steps [get_property $cell ref_name]]
  while {$index >= 0 && $index < [llength $delay_steps] - 1} {
    set master [get_property $cell ref_name]
    replace_cell $cell [lindex $delay_steps [incr index]]
    if {[get_property $pin slack_min] < 0.05} {
      replace_cell $cell $master
      break
    }
    incr smaller
  }
  puts [format "delay cell %s: %s, hold slack %.3f ns" $name [get_property $cell ref_name] [get_property $pin slack_min]]
}
puts "hold delay given back: [dict size $delay_cells] delay cells on failing paths, $smaller steps smaller"

# REPAIR
# Setup by sizing alone, then hold. A net that this round creates is routed with no later repair, and its placement
# estimate can be far short of its route. Electrical repair would also split nets whose fanout is over the limit only
# by their antenna diodes, which the flow counts as loads and sign-off does not. So no electrical repair and no setup
# buffering run here; the slow drivers above and the first round's repair keep the electrical limits.
repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -repair_tns 100 -max_passes 1000 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# LINK OUTPUT HOLD
# As in the first round: repair_timing buffers no net at a pad, so each link output under 0.1 ns of hold slack
# gets a delay cell ahead of its pad, enlarged until the slack reaches 0.1 ns.
set hold_delays 0
foreach port [get_ports link*_tx_*] {
  set name [get_full_name $port]
  if {[get_property $port slack_min] >= 0.1} continue
  set pad [get_cells u_pad_[regsub -all {\[(\d+)\]} $name {_\1}]]
  set load [get_pins -of_objects $pad -filter "direction == input"]
  if {[llength $load] != 1} {
    error "pad of $name has [llength $load] input pins, expected 1"
  }
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  incr hold_delays
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $load -buffer_name eco2_link_hold_$hold_delays \
    -net_name eco2_link_hold_net_$hold_delays \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
  if {[get_property $delay ref_name] ne "sg13g2_dlygate4sd1_1"} {
    error "no delay cell ahead of the pad of $name"
  }
  foreach master {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    if {[get_property $port slack_min] >= 0.1} break
    replace_cell $delay $master
  }
  puts [format "link output %s: %s %s, hold slack %.3f ns" $name [get_full_name $delay] \
    [get_property $delay ref_name] [get_property $port slack_min]]
}
puts "link output delay cells: $hold_delays"
stage_report eco2_repair

# LEGALIZATION
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    dict set free $name 1
  }
}
legalize_only $free

# NETS TO ROUTE AGAIN
# Every net on a new, removed, resized or moved cell loses its wire and is routed afresh.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    dict unset before $name
    continue
  }
  incr changed_cells
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set touched $net 1
    }
    dict unset before $name
  }
}
dict for {name state} $before {
  incr changed_cells
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "repair changed $changed_cells cells, $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco2_congestion.rpt

# ROUTE
filler_placement $fill_cells
check_placement -verbose
global_connect
lassign [routed_detailed eco2] violations antennas
global_connect

# RESULT
write_db $build/9_eco2.odb
write_extracted 9_eco2
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/9_eco2_$corner.spef
}
stage_report eco2 "violations $violations antennas $antennas changed $changed_cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco2_electrical.rpt
