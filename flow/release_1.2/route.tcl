source flow/setup.tcl
source flow/stage.tcl
source flow/release_1.2/lib/recovery.tcl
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
  # and the router sees the macro by its LEF alone, whose inputs carry a gate area and an internal cumulative ratio
  # of 45 on Metal2 that the router's check may not add. Release 1.1 put a diode beside every SRAM input and every
  # gate that an SRAM output drives, 3,192 in all. Release 1.2 keeps them where the wire can matter, by net length
  # (an estimate of 1.3 times the half perimeter of the net's pins):
  # - an SRAM input driven by logic: always, as at release 1.1 (these nets run from the channels, nearly all over
  #   150 um);
  # - an SRAM input on a tie net: over 75 um, since the tie's diffusion joins the net on Metal1 and 75 um of 0.2 um
  #   wire on the SRAM's gate of 0.2 um2 is a ratio of 75, 120 with the macro's own 45, against 200;
  # - a gate that an SRAM output drives: over 40 um, 8 um2 of 0.2 um wire, under half the ratio of 200 for the
  #   kit's smallest gate (0.0975 um2).
  # Shorter nets are left to the antenna check and repair, which see every gate but the macro's inside.
  set diode_master [$db findMaster $diode]
  set diodes 0
  set skipped 0
  proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode_master sram_diode_[incr ::diodes]]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  proc net_wire {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [r12_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    return [expr {1.3 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys])}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {$tied && [net_wire $net] <= 75.0} {
          incr skipped
          continue
        }
        lassign [$iterm getAvgXY] found x y
        add_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        if {[net_wire $net] <= 40.0} {
          incr skipped
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [$load getInst] eq $inst} continue
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
  puts "SRAM pins on short nets, no diode: $skipped"
  puts "SRAM pin diodes: $diodes"
  global_connect
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # SRAM EDGE TRACKS
  # Over an SRAM, Metal5 runs between the macro grid's stripes, and Metal4 below them holds only the macro's supply
  # pins and obstructions. A wire on a Metal5 track between the two stripes nearest an SRAM edge can leave only along
  # Metal5, yet the global router's gcell row that straddles the edge offers those tracks to nets that turn into the
  # rows beyond the edge. In the release 1.2 run of 813a45e three such nets crossed the outer stripe, 3 Metal5 shorts
  # against VDD at the SRAMs' pin edges that 64 router passes and the ECO's route did not clear. Those tracks, and
  # any between the outer stripe and the edge, are closed on Metal5 before the global route, so that both routers
  # see them taken. Tracks deeper over the SRAM stay open to wires that pass over it.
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
  # Release 1.2: layer changes first (jumpers on the global routes), then diodes for what is left.
  set before [check_antennas -report_file $build/reports/grt_antennas_before.rpt]
  puts "antenna violations before repair: $before"
  if {$before > 0} {
    repair_antennas $diode -iterations 5 -ratio_margin 20 -jumper_only
    set jumpered [check_antennas -report_file $build/reports/grt_antennas_jumpers.rpt]
    puts "antenna violations after jumpers: $jumpered"
  }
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
  lassign [routed_detailed route] violations antennas
  puts "antenna violations after detailed route: $antennas"
  global_connect
  estimate_parasitics -global_routing
  stage_report route "violations $violations antennas $antennas"
  write_db $build/8_route.odb
} else {
  error "ROUTE_STEP is global or detailed, not $step"
}
