source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set step $::env(ROUTE_STEP)

# LAYERS
# Signals on Metal1 to Metal5, clocks on Metal3 to Metal5; TopMetal1 and TopMetal2 carry the grid alone. Nothing
# crosses the SRAM block upright (Metal2 to Metal4 are closed over the macros), so the channels' traffic goes round
# it, and global routing keeps most of the vertical capacity. Metal2 is held back a little for the detailed router.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_wire_rc -clock -h_resistance 1.11e-3 -h_capacitance 1.34e-4 -v_resistance 0.631e-3 -v_capacitance 1.66e-4

set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc overflow_of {messages} {
  set total 0
  foreach line [split $messages \n] {
    if {[regexp {^Total\M.*?(\d+)\s*$} $line -> overflow]} {
      set total $overflow
    }
  }
  return $total
}

proc routed_global {args} {
  utl::teeStringBegin
  global_route {*}$args
  set messages [utl::teeStringEnd]
  return [overflow_of $messages]
}

if {$step eq "global"} {
  # SRAM PIN DIODES
  # The kit's antenna deck counts an SRAM output as a driver although only a higher metal joins it inside the macro,
  # and the router sees the macro by its LEF alone. A diode sits beside every SRAM input and every gate that an SRAM
  # output drives.
  set diode_master [$db findMaster $diode]
  set diodes 0
  proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master sram_diode_[incr ::diodes]]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        add_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [$load getInst] eq $inst} continue
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
  puts "SRAM pin diodes: $diodes"
  global_connect
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # GLOBAL ROUTE
  set overflow [routed_global -congestion_iterations 80 -congestion_report_file $build/reports/grt_congestion.rpt \
    -allow_congestion -verbose]
  puts "global route overflow: $overflow"
  estimate_parasitics -global_routing
  stage_report grt_initial

  # REPAIR ON ROUTED PARASITICS
  # Wires round the SRAM block are longer than placement saw, so buffering is allowed here. Rebuffer chains are left
  # in place: remove_buffers inside an incremental route leaves the merged nets without routed parasitics.
  if {$overflow == 0} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -sequence "sizeup,swap,buffer,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
    repair_timing -hold -hold_margin 0.05 -repair_tns 100
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
  }

  # ANTENNAS
  repair_antennas $diode -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
  set antennas [check_antennas -report_file $build/reports/grt_antennas.rpt]
  puts "antenna violations after global route: $antennas"

  estimate_parasitics -global_routing
  stage_report grt "overflow $overflow antennas $antennas"
  write_db $build/7_grt.odb
  if {$overflow > 0} {
    error "global route leaves $overflow overflow"
  }
} elseif {$step eq "detailed"} {
  if {![grt::have_routes]} {
    error "the database has no global route"
  }

  # FILL
  # Plain fill cells only: decap cells break M1.b. Placed before the detailed router, they route clean.
  filler_placement $fill_cells
  check_placement -verbose

  # DETAILED ROUTE
  # ROUTE_ITERATIONS caps the detailed router's passes for a trial that is not meant to converge.
  set iterations 64
  if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
  }
  set route_options [list -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
    -droute_end_iter $iterations -verbose 1]
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "detailed route violations: $violations"

  # Antenna rounds: each takes the diodes' room from the fill and routes the changes again. They wait for a clean
  # route, since each round reruns the router's first passes.
  set antennas [check_antennas]
  set round 0
  while {$antennas > 0 && $violations == 0 && $round < 3} {
    incr round
    remove_fillers
    repair_antennas $diode -iterations 1 -ratio_margin 20
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_options
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas]
  }
  set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
  puts "antenna violations after detailed route: $antennas"
  global_connect
  estimate_parasitics -global_routing
  stage_report route "violations $violations antennas $antennas"
  write_db $build/8_route.odb
} else {
  error "ROUTE_STEP is global or detailed, not $step"
}
