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

global_route -start_incremental
# REPAIR
# Slew, capacitance and fanout first, then setup at slow and hold at both corners, on extracted parasitics. Pin
# swaps are left out: they keep the cell and its place, and would leave wires on the wrong pins.
repair_design -slew_margin 10 -cap_margin 10
# Setup repair sizes and clones but adds no buffer: a first try strung 40 rebuffer cells along a counter's carry, and
# removing buffers inside an incremental route stops the global router (GRT-0703).
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -repair_tns 100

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
