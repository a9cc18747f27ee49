source flow/setup.tcl
source flow/stage.tcl
set ::clock_tree_built 1
load_stage 9_eco2.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# The rows were filled before detailed routing; this closes any gap that a later repair left, with plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# NET NAMES
# A Verilog netlist cannot hold a wire and an instance of one name, so such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# The netlist leaves out cells without a signal pin (fill, pad fillers, corners, bond pads), as sign-off writes it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build/final.pg.v

# FINAL TIMING
# Parasitics from the flow's extraction rules, at nominal RC for both corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
