source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1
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
  }
  read_scaled $name
}

proc read_scaled {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}

# Nets that repair changes are estimated from placement. The platform's wire capacitance reads a long net 1.26 times
# low against extraction on the first routed design (19 nets over 80 fF), and the slow corner adds 1.12, so its
# 0.173 fF/um is raised by 1.4 for those estimates. Every other net keeps its extracted parasitics.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.4 * 1.73072E-04}]
estimate_parasitics -placement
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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# SCAN-IN HOLD
# The flow times func alone. In shift a receive pad's data changes 2 ns after its clock edge, and a core-domain chain
# head clocks about 3.7 ns after it at slow, a hold miss of 0.3 ns on global-route parasitics. A delay cell in front
# of each core chain's head gate covers it, with the shift period of 50 ns to spare for setup.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stream [open $build/scan_chains.txt]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain domain head
  if {$domain ne "core_clk"} continue
  regexp {link(\d)_rx_data\[(\d)\]} $head -> link bit
  set gate [$block findInst scan_in_gate_link${link}_$bit]
  set input [$gate findITerm A]
  set pad_net [$input getNet]
  set delay [odb::dbInst_create $block $delay_master scan_in_delay_link${link}_$bit]
  set net [odb::dbNet_create $block scan_in_delayed_link${link}_$bit]
  $input disconnect
  [$delay findITerm A] connect $pad_net
  [$delay findITerm X] connect $net
  $input connect $net
  $delay setLocation {*}[$gate getLocation]
  $delay setPlacementStatus PLACED
  puts "scan-in delay on chain $chain ($head)"
}
close $stream

# The estimator loses track of nets edited outside the resizer, so every net is estimated again and the extracted
# parasitics read over the estimate.
estimate_parasitics -placement
read_scaled 9_eco_input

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
read_extracted 9_eco
stage_report eco "violations $violations antennas $antennas changed $changed_cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
write_db $build/9_eco.odb
