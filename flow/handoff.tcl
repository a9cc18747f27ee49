set_thread_count 4
set build $::env(BUILD_DIR)
set handoff $build/handoff
set step $::env(HANDOFF_STEP)
file mkdir $handoff

if {$step eq "extract"} {
  # ABSTRACT
  read_db $build/final.odb
  write_abstract_lef $handoff/fowey.lef

  # PARASITICS
  # The kit's extraction rules are nominal, which serves the typical corner. Capacitance is scaled by 1.12 at slow
  # and 0.88 at fast, as in the flow's repair and in sign-off.
  file delete $handoff/fowey_typical.spef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $handoff/fowey_typical.spef

  # On a database without detailed wires the extractor only warns and writes no file, so that case stops here.
  if {![file exists $handoff/fowey_typical.spef]} {
    error "extraction found no routed wires in $build/final.odb"
  }
  set stream [open $handoff/fowey_typical.spef]
  set text [read $stream]
  close $stream
  foreach corner {slow fast} scale {1.12 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF line in $handoff/fowey_typical.spef"
    }
    set stream [open $handoff/fowey_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
} elseif {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)

  # LIBERTY OF ONE CORNER
  # Each corner is modelled in a session of its own. With two corners loaded, write_timing_model gives every model
  # the slow corner's delays.
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set conditions {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $conditions $corner] cells pads memories
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$memories.lib
  }
  read_db $build/final.odb
  set ::clock_tree_built 1

  # CONSTRAINTS
  # Mode func, read from a copy of the board constraints without their driving cell. write_timing_model would add
  # that driver's delay into every arc, the clock port's included, where the integrator's own driver belongs.
  set stream [open constraints/board.sdc]
  set board [read $stream]
  close $stream
  if {![regsub -all -line {^set_driving_cell .*$} $board {} undriven]} {
    error "no set_driving_cell line in constraints/board.sdc"
  }
  set stream [open $build/handoff_board_$corner.sdc w]
  puts -nonewline $stream $undriven
  close $stream
  foreach file [list $build/handoff_board_$corner.sdc constraints/func.sdc constraints/crossings.sdc] {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  read_spef $handoff/fowey_$corner.spef

  # MODEL
  write_timing_model -library_name fowey_$corner -cell_name fowey $handoff/fowey_$corner.lib
} else {
  error "HANDOFF_STEP is extract or model, not $step"
}
