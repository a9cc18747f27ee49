source flow/setup.tcl
load_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# The channel between the two SRAM rows of a pair carries its two slots' key and route buses along its length, on
# Metal3 and Metal5 only, and leaves upright only at its ends and through the corridor. Filled like open core, a
# channel overflows along its length, and the global router then detours its nets by up to 0.8 pF. A partial blockage
# lets the placer fill each channel to half its rows, enough for the logic at the SRAM pins. It is removed after
# global placement, so that the legaliser and later repairs see every row.
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  lappend sram_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set sram_rows [lsort -integer -index 0 $sram_rows]
set x_low [tcl::mathfunc::min {*}[lmap row $sram_rows {lindex $row 2}]]
set x_high [tcl::mathfunc::max {*}[lmap row $sram_rows {lindex $row 3}]]
set channel_blockages {}
foreach lower [lrange $sram_rows 0 end-1] upper [lrange $sram_rows 1 end] {
  set gap [expr {([lindex $upper 0] - [lindex $lower 1]) / double($dbu)}]
  if {$gap < 50.0} continue
  set blockage [odb::dbBlockage_create $block $x_low [lindex $lower 1] $x_high [lindex $upper 0]]
  $blockage setMaxDensity 50.0
  lappend channel_blockages $blockage
  puts [format "channel at y %.1f to %.1f: placement to 50%%" [expr {[lindex $lower 1] / double($dbu)}] \
    [expr {[lindex $upper 0] / double($dbu)}]]
}
if {[llength $channel_blockages] != 3} {
  error "found [llength $channel_blockages] SRAM channels, expected 3"
}

# Logic fills about 40% of the free rows. A target density of 0.55 keeps each unit together and leaves room for the
# channels' logic outside them.
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# Cells that the resizer added need their supply pins joined.
global_connect

write_db $build/4_gpl.odb
