source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]
# Detailed routing is most of the flow's time: it takes eight threads, always eight, so that runs repeat.
set_thread_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set step $::env(ROUTE_STEP)

route_settings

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

  # SRAM EDGE TRACKS
  # Over an SRAM, Metal5 runs between the macro grid's stripes, and Metal4 below them holds only the macro's supply
  # pins and obstructions. A wire on a Metal5 track between the two stripes nearest an SRAM edge can leave only along
  # Metal5, yet the global router's gcell row that straddles the edge offers those tracks to nets that turn into the
  # rows beyond the edge, and the detailed router then holds shorts against the outer VDD stripe for over 50 passes.
  # Those tracks, and any between the outer stripe and the edge, are closed on Metal5 before the global route, so that
  # both routers see them taken. Tracks deeper over the SRAM stay open to wires that pass over it.
  set metal5 [[$db getTech] findLayer Metal5]
  set closed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set stripes {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $metal5} continue
          if {[$wire xMin] > $x0 + ($x1 - $x0) / 10 || [$wire xMax] < $x1 - ($x1 - $x0) / 10} continue
          if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
          lappend stripes [list [$wire yMin] [$wire yMax]]
        }
      }
    }
    set stripes [lsort -integer -index 0 -unique $stripes]
    if {[llength $stripes] < 2} {
      error "SRAM [$inst getName] has [llength $stripes] Metal5 stripes over it, 2 or more expected"
    }
    lassign [lindex $stripes 0] bottom0 bottom1
    lassign [lindex $stripes 1] next0 next1
    lassign [lindex $stripes end] top0 top1
    lassign [lindex $stripes end-1] below0 below1
    set gaps [list [list [$box yMin] $bottom0] [list $bottom1 $next0] [list $below1 $top0] [list $top1 [$box yMax]]]
    foreach gap $gaps {
      lassign $gap y0 y1
      if {$y1 <= $y0} continue
      odb::dbObstruction_create $block $metal5 $x0 $y0 $x1 $y1
      incr closed
      puts [format "Metal5 closed over %s: y %.3f to %.3f" [$inst getName] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}]]
    }
  }
  puts "SRAM edge tracks closed on Metal5: $closed boxes"

  # GLOBAL ROUTE
  set overflow [routed_global -congestion_iterations 80 -congestion_report_file $build/reports/grt_congestion.rpt \
    -allow_congestion -verbose]
  puts "global route overflow: $overflow"
  estimate_parasitics -global_routing
  stage_report grt_initial

  # REPAIR ON ROUTED PARASITICS
  # Wires round the SRAM block are longer than placement saw, so buffering is allowed here. Rebuffer chains are left
  # in place: remove_buffers inside an incremental route leaves the merged nets without routed parasitics.
  set repair_overflow 0
  if {$overflow == 0} {
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -sequence "sizeup,swap,buffer,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
    repair_timing -hold -hold_margin 0.05 -repair_tns 100
    detailed_placement
    # Where the repair's buffers leave a few global-route cells over capacity (GRT-0232, which the repair's own
    # route updates raise as well unless allowed at the start), the detailed router resolves them, as at the global
    # route repair. Their number goes into the stage report. The router writes them to the first congestion report
    # file that it was given, which held nothing, since the first route had no overflow.
    set reports [list $build/reports/grt_congestion.rpt $build/reports/grt_congestion_repair.rpt]
    file delete -force {*}$reports
    global_route -end_incremental -allow_congestion -congestion_report_file [lindex $reports 1]
    foreach name $reports {
      if {![file exists $name]} continue
      set report [open $name]
      foreach {-> cells} [regexp -all -inline {overflow:(\d+)} [read $report]] {
        incr repair_overflow $cells
      }
      close $report
    }
    puts "overflow after the repair: $repair_overflow"
    estimate_parasitics -global_routing
  }

  # ANTENNAS
  repair_antennas $diode -iterations 5 -ratio_margin 20
  check_placement -verbose
  global_connect
  set antennas [check_antennas -report_file $build/reports/grt_antennas.rpt]
  puts "antenna violations after global route: $antennas"

  estimate_parasitics -global_routing
  stage_report grt "overflow $overflow repair_overflow $repair_overflow antennas $antennas"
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
  # In the relayout the router came down to one violation by pass 16, and in an earlier run by pass 41, and held it
  # for every later pass, each of 5 to 15 minutes. The stage therefore stops after 18 passes, and the ECO routes
  # afresh the nets that it leaves with violations.
  if {![info exists ::env(ROUTE_ITERATIONS)]} {
    set ::env(ROUTE_ITERATIONS) 18
  }
  lassign [routed_detailed route] violations antennas
  puts "antenna violations after detailed route: $antennas"
  global_connect
  estimate_parasitics -global_routing
  stage_report route "violations $violations antennas $antennas"
  write_db $build/8_route.odb
} else {
  error "ROUTE_STEP is global or detailed, not $step"
}
