source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)

# EXTRACTION
# Extraction rewrites the routed wires in the database, and the router then reads some of them back as diagonal
# segments and stops (DRT-1010, runs/eco_route.rst). The routed database is therefore extracted in a session of its
# own, and the repair session reads only the parasitic files. The kit's rules are nominal, which serves typical;
# capacitance is scaled by 1.12 at slow and 0.88 at fast, as sign-off does.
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

if {$step eq "extract"} {
  read_db $build/8_route.odb
  write_extracted 9_eco_input
  exit
}
if {$step ne "repair"} {
  error "ECO_STEP is extract or repair, not $step"
}

load_stage 8_route.odb
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
route_settings

# Cells outside free are locked while the placer runs, so that only free cells move and every other wire stays
# valid.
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
# Nets that repair changes are estimated from placement with the calibrated wire model; every other net keeps its
# extracted parasitics.
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/9_eco_input_$corner.spef
}
stage_report eco_input
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_input_electrical.rpt

# CELLS BEFORE REPAIR
# Master, place and the net on every pin, to find what repair touched.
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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# REBUFFER CHAINS
# The global route repair stage's setup repair strings rebuffer cells in series along some paths: on route C, 38 along
# the packet counter's carry, the whole of sign-off's setup miss (runs/route_c_signoff.rst). Chained rebuffer cells
# are removed here, before the incremental route begins, since removing them inside it stops the global router
# (GRT-0703). The nets that they merge are made afresh inside the incremental route, so that its end routes them;
# left as they are, their old guides miss pins of the other nets merged into them (runs/eco_route.rst).
proc chained_rebuffers {} {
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
  return [lsort -unique $chained]
}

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

set chained [chained_rebuffers]
set chain_nets {}
foreach name $chained {
  foreach {pin net} [lindex [dict get $before $name] 3] {
    lappend chain_nets $net
  }
}
# remove_buffers with no argument removes every buffer, the clock tree's too.
if {[llength $chained]} {
  remove_buffers {*}$chained
}
set merged {}
foreach name [lsort -unique $chain_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend merged $name
  }
}
puts "rebuffer chains: [llength $chained] cells removed, [llength $merged] merged nets"

# NETS LEFT WITH ROUTING VIOLATIONS
# The route stage can end at its iteration limit with a few shorts that its passes no longer move. Each signal net
# named in its report is made afresh inside the incremental route, so that both routers route it again from its pins.
set drc_report $build/reports/route_drc.rpt
if {![file exists $drc_report]} {
  error "no $drc_report: the route stage writes it"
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
puts "nets with routing violations in the route stage: [llength $violation_nets] ([join $violation_nets { }])"

global_route -start_incremental
foreach name [lsort -unique [concat $merged $violation_nets]] {
  renew_net $name
}
# LONG WIRES ON WEAK DRIVERS
# repair_design buffers a net along its Steiner tree, and nets that detour round the SRAM block are routed several
# times longer than that. On route C's extraction 112 outputs switched slower than 1.5 ns at slow, mostly
# single-strength gates, and they caused sign-off's slew and capacitance misses and slowed the worst setup path by
# 1.6 ns. Each such net, and each net whose slew at an SRAM input exceeds 0.5 ns (the limit is 0.595 ns), is driven
# from a buffer placed at its driver, or its driving buffer is enlarged. Pad, clock and delay cells keep their
# drivers. A first trial from 1 ns touched 412 long nets, and its detailed route was still converging after an hour.
set slow_drivers {}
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
    lappend slow_drivers $pin
  }
}

set enlarged 0
set inserted 0
set micron [$block getDbUnitsPerMicron]
foreach pin $slow_drivers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isPad] || [string match clock_* [$inst getName]] || [string match sg13g2_dlygate* $master]} {
    continue
  }
  if {[regexp {^sg13g2_buf_[12]$} $master]} {
    replace_cell [get_cells -of_objects $pin] sg13g2_buf_4
    incr enlarged
  } else {
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    incr inserted
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name eco_drive_$inserted \
      -net_name eco_drive_net_$inserted -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
}
puts "slow drivers: [llength $slow_drivers] found, $enlarged buffers enlarged, $inserted buffers inserted"

# REPAIR
# Slew, capacitance and fanout first, then setup at slow and hold at both corners, on extracted parasitics. Pin
# swaps are left out: they keep the cell and its place, and would leave wires on the wrong pins. The margins of 20%
# leave room for the difference between the placement estimate of a repaired net and its routed extraction: with
# 10%, 3 slew and 1 capacitance pins of route C ended within 8% over their limits at sign-off.
repair_design -slew_margin 20 -cap_margin 20
# Setup repair sizes and clones but adds no buffer: a first try strung 40 rebuffer cells along a counter's carry, and
# removing buffers inside an incremental route stops the global router (GRT-0703).
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# LINK OUTPUT HOLD
# A link output must hold for 2 ns after its clock edge at the pad. repair_timing buffers no net at a pad, so a hold
# miss at a link output stays (RSZ-0064). Each link output under 0.1 ns of hold slack gets a delay cell ahead of its
# pad, enlarged until the slack reaches 0.1 ns. Setup at these outputs has over 3 ns to spare.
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
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $load -buffer_name eco_link_hold_$hold_delays \
    -net_name eco_link_hold_net_$hold_delays \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  # insert_buffer may number the names that it is given: the delay cell is the pad input's new driver.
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
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# ROUTE
filler_placement $fill_cells
check_placement -verbose
global_connect
lassign [routed_detailed eco] violations antennas
global_connect

# RESULT
# The database is written before extraction, which rewrites the wires.
write_db $build/9_eco.odb
write_extracted 9_eco
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/9_eco_$corner.spef
}
stage_report eco "violations $violations antennas $antennas changed $changed_cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
