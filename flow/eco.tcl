source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1
load_stage 8_route.odb
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
route_settings

# PARASITICS
# The kit's extraction rules are nominal. Capacitance is scaled by 1.12 at slow and 0.88 at fast, the spread of the
# kit's other rule sets, as sign-off does.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/${name}_nominal.spef
  set stream [open $::build/${name}_nominal.spef]
  set text [read $stream]
  close $stream
  foreach corner {slow fast} scale {1.12 0.88} {
    set stream [open $::build/${name}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}

define_process_corner -ext_model_index 0 nominal
read_extracted 9_eco_input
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

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# REPAIR
# Slew, capacitance and fanout first, then setup at slow and hold at both corners, on extracted parasitics. Pin
# swaps are left out: they keep the cell and its place, and would leave wires on the wrong pins.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,buffer,clone" -repair_tns 100 -max_passes 1000 \
  -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# LEGALIZATION
# Untouched cells are locked, so that only new and resized cells move and every other wire stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
read_extracted 9_eco
stage_report eco "violations $violations antennas $antennas changed $changed_cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
write_db $build/9_eco.odb
