source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $build/synth.v
link_design fowey
read_flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE AND CORE
# The south pad row sets the die: 23 pads, two corners, the bond pad and seal ring offsets and a filler beside every
# pad. The core holds the placed design and the SRAMs at 53% and sits centred inside the pad ring, 40 um from the
# pad rows.
set pad_depth 180.0
set pad_offset 140.0
set die_size 2520.0
set core_size 1800.0
set core_low [expr {($die_size - $core_size) / 2}]
set core_high [expr {$core_low + $core_size}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_low $core_low $core_high $core_high]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# ROUTING TRACKS
# Metal1 to Metal5 on the cells' own grid: 0.48 um sites across, 0.42 um pin pitch up the row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
# TopMetal1 and TopMetal2 carry supply only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PAD RING
proc pads_of {ports} {
  set names {}
  foreach port $ports {
    lappend names u_pad_$port
  }
  return $names
}
proc link_pads {n} {
  return [pads_of [list link${n}_rx_data_0 link${n}_rx_data_1 link${n}_rx_frame link${n}_tx_data_0 link${n}_tx_data_1 link${n}_tx_frame]]
}
set local_ports {}
foreach direction {rx tx} {
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend local_ports local_${direction}_data_$bit
  }
  lappend local_ports local_${direction}_frame
}

# South and north run west to east, east and west south to north.
set south [concat [pads_of {core_clk link_clk rst_n test_mode scan_en spi_sclk spi_cs_n spi_mosi spi_miso vdd_south vss_south}] [link_pads 4] [link_pads 5]]
set east [concat [link_pads 0] [pads_of {vdd_east vss_east iovdd_east iovss_east}] [link_pads 1]]
set west [concat [link_pads 2] [pads_of {vdd_west vss_west iovdd_west iovss_west}] [link_pads 3]]
set north [concat [pads_of $local_ports] [pads_of {vdd_north vss_north}]]

set pad_count [llength [concat $south $east $west $north]]
set pad_total [llength [get_cells u_pad_*]]
if {$pad_count != 75 || $pad_total != 75} {
  error "pad ring lists $pad_count pads and the netlist has $pad_total, expected 75"
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset
place_pads -row IO_SOUTH $south
place_pads -row IO_EAST $east
place_pads -row IO_WEST $west
place_pads -row IO_NORTH $north
place_corners sg13g2_Corner
# Every gap gets a filler, so supply pads never abut a neighbour.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 -70.0]
remove_io_rows

# SRAM BLOCK
# Slot s strip: key SRAM beside route SRAM. Pair p holds slots 2p (below, flipped) and 2p+1 (above), pins facing a 100 um channel.
# The SRAMs block Metal1 to Metal4, so nothing crosses the block upright but through the corridor between the key and
# route SRAMs: the buses between the three channels and between the north and south port logic.
set sram_height 118.78
set key_width 784.48
set strip_gap 100.0
set channel 100.0
set pair_gap 20.0
set site_width 0.48
set row_height 3.78
set block_width [expr {$key_width + $strip_gap + 416.64}]
set pair_height [expr {2 * $sram_height + $channel}]
set block_height [expr {3 * $pair_height + 2 * $pair_gap}]
set block_x [expr {$core_x + $site_width * round(($core_w - $block_width) / 2 / $site_width)}]
set block_y [expr {$core_y + $row_height * round(($core_h - $block_height) / 2 / $row_height)}]

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} continue
  set name [$inst getName]
  if {![regexp {\[(\d)\][^\[]*u_macro$} [string map {\\ {}} $name] -> slot]} {
    error "no slot number in SRAM instance $name"
  }
  set pair [expr {$slot / 2}]
  set x $block_x
  if {[string match *256x32* $master]} {
    set x [expr {$block_x + $key_width + $strip_gap}]
  }
  set y [expr {$block_y + $pair * ($pair_height + $pair_gap)}]
  set orientation MX
  if {$slot % 2} {
    set y [expr {$y + $sram_height + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 12} {
  error "placed $placed SRAMs, expected 12"
}

# The 20 um gaps between pairs face no pins and take no cells. A halo wider than half the key to route gap removes
# the rows between the SRAMs of a strip.
foreach pair {0 1} {
  set gap_y [expr {$block_y + ($pair + 1) * $pair_height + $pair * $pair_gap}]
  odb::dbBlockage_create $block [expr {round($block_x * $dbu)}] [expr {round($gap_y * $dbu)}] \
    [expr {round(($block_x + $block_width) * $dbu)}] [expr {round(($gap_y + $pair_gap) * $dbu)}]
}
# The corridor beside each SRAM row takes no cells, so its Metal2 and Metal4 tracks are all for routing.
foreach slot {0 1 2 3 4 5} {
  set pair [expr {$slot / 2}]
  set corridor_y [expr {$block_y + $pair * ($pair_height + $pair_gap) + ($slot % 2) * ($sram_height + $channel)}]
  set corridor_x [expr {$block_x + $key_width}]
  odb::dbBlockage_create $block [expr {round($corridor_x * $dbu)}] [expr {round($corridor_y * $dbu)}] \
    [expr {round(($corridor_x + $strip_gap) * $dbu)}] [expr {round(($corridor_y + $sram_height) * $dbu)}]
}
cut_rows -halo_width_x 6.0 -halo_width_y 2.0

# SCAN FLOPS
# Every flop becomes its scan twin before the power grid. Until the chains are stitched, scan data takes the functional
# data, so the netlist works the same with scan_en at either value.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SCD] connect [dict get $nets D]
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"

# Gates that synthesis added come with the test enable tied low: give them scan_en.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
puts "clock gates: $joined joined to scan_en"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

# NETLIST CLEAN-UP
set_dont_use $dont_use_cells
remove_buffers
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
global_connect

report_design_area

write_db $build/2_floorplan.odb
