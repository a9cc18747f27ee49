set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# CORNERS
# Repair sees setup at slow and hold at every corner. The SRAMs' address hold is longest at typical.
define_corners slow typ fast
foreach corner {slow typ fast} suffix {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
  io_suffix {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C} \
  sram_suffix {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}

# Pads and macros never serve as buffers, and the kit's plain gating cells are kept for the gates synthesis made.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 RM_IHPSG13_*}

# A constraint that matches nothing stops the flow.
proc read_mode_sdc {mode} {
  utl::teeStringBegin
  # In shift the tester drives all three clock pads from one source, so the clocks are timed together there.
  set files [list board $mode crossings]
  if {$mode eq "shift"} {
    set files [list board $mode]
  }
  foreach file $files {
    read_sdc constraints/$file.sdc
  }
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|STA-0349|STA-0350|STA-0351|STA-0352).*$} $messages]
  if {[llength $unmatched]} {
    error "constraints of mode $mode name objects that do not exist:\n[join $unmatched \n]"
  }
}

proc read_flow_sdc {} {
  read_mode_sdc func
  # The flow times func with the scan pins free, so that scan paths get hold repair too. scan_en and test_mode then
  # start 2 ns after the core edge, a value the functional period can meet.
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_input_delay 2.0 -clock core_clk [get_ports {test_mode scan_en}]
  # Once the chains are stitched, a link receive pin also feeds a chain head and a transmit pin also takes a chain
  # tail. Those are shift paths, timed in mode shift at 50 ns, not against the functional link budget.
  if {[llength [get_cells -quiet scan_out_mux_*]]} {
    set_false_path -from [get_ports {link*_rx_data*}] -to [get_pins */SCD]
    # As above: the test input and select of the scan-out muxes, and test_mode at the chain heads' gates, carry shift
    # paths only. test_mode is held in every mode.
    set_false_path -through [get_pins {scan_out_mux_*/A1 scan_out_mux_*/S scan_in_gate_*/B}]
  }
}

proc load_stage {odb} {
  read_db $::build/$odb
  read_flow_sdc
  source $::platform/setRC.tcl
  source flow/parasitics.tcl
  set_dont_use $::dont_use_cells
}
