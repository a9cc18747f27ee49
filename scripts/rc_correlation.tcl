# Writes each signal net's wire capacitance, as the flow estimates it or as extracted, to a CSV file.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(RC_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(RC_SETTINGS)]} {
  source $::env(RC_SETTINGS)
}

set source $::env(RC_SOURCE)
if {$source eq "extracted"} {
  read_spef $::env(RC_SPEF)
} else {
  estimate_parasitics -$source
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set out [open $::env(RC_CSV) w]
puts $out "net,type,pins,wire_pf"
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set name [$net getName]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} {
    continue
  }
  puts $out "$name,[$net getSigType],$pins,[$sta_net wire_capacitance $scene max]"
}
close $out
