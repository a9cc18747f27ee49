source flow/setup.tcl
source flow/stage.tcl
load_stage $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# FLOORPLAN BY QUERY
# The SRAM rows give the block outline, and the wide gaps between facing rows are the logic channels.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set sram_rows {}
set sram_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  dict set sram_rows [$box yMin] [$box yMax]
  lappend sram_x [$box xMin] [$box xMax]
}
set block_x0 [expr {[tcl::mathfunc::min {*}$sram_x] / double($dbu)}]
set block_x1 [expr {[tcl::mathfunc::max {*}$sram_x] / double($dbu)}]
set row_bottoms [lsort -integer [dict keys $sram_rows]]
set block_y0 [expr {[lindex $row_bottoms 0] / double($dbu)}]
set block_y1 [expr {[dict get $sram_rows [lindex $row_bottoms end]] / double($dbu)}]
set channels {}
foreach lower [lrange $row_bottoms 0 end-1] upper [lrange $row_bottoms 1 end] {
  set gap_low [expr {[dict get $sram_rows $lower] / double($dbu)}]
  set gap_high [expr {$upper / double($dbu)}]
  if {$gap_high - $gap_low > 50.0} {
    lappend channels [expr {($gap_low + $gap_high) / 2}]
  }
}
if {[llength $channels] != 3} {
  error "found [llength $channels] logic channels in the SRAM block, expected 3"
}
lassign $channels channel0_y channel1_y channel2_y

# Trunks run along the middle of the bands around the block.
set west_x [expr {($core_x0 + $block_x0) / 2}]
set east_x [expr {($block_x1 + $core_x1) / 2}]
set south_y [expr {($core_y0 + $block_y0) / 2}]
set north_y [expr {($block_y1 + $core_y1) / 2}]
set center_x [expr {($block_x0 + $block_x1) / 2}]
puts [format "SRAM block %.1f %.1f to %.1f %.1f, channels at y %.1f %.1f %.1f" \
  $block_x0 $block_y0 $block_x1 $block_y1 {*}$channels]

# SINKS
proc clock_root {port} {
  set net [[[$::block findInst u_pad_$port] findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "clock pad u_pad_$port drives no net"
  }
  return $net
}

proc location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location $iterm]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Inside the block a sink belongs to the nearest channel, if the clock has channel taps. Otherwise it belongs to
# the band that it lies deepest in, or, inside the block, the band of the nearest block edge.
proc region_of {x y regions} {
  set inside [expr {$x > $::block_x0 && $x < $::block_x1 && $y > $::block_y0 && $y < $::block_y1}]
  if {$inside && "channel1" in $regions} {
    set nearest {}
    foreach index {0 1 2} channel_y $::channels {
      set distance [expr {abs($y - $channel_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set region channel$index
      }
    }
    return $region
  }
  set depth [list south [expr {$::block_y0 - $y}] north [expr {$y - $::block_y1}] \
    west [expr {$::block_x0 - $x}] east [expr {$x - $::block_x1}]]
  return [lindex [lsort -real -decreasing -stride 2 -index 1 $depth] 0]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# {region {x y members}}: x and y are the median of the region's sinks.
proc regions_of {root_net regions} {
  set found [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [location $iterm] x y
    dict lappend found [region_of $x $y $regions] [list $iterm $x $y]
  }
  set result [dict create]
  dict for {region members} $found {
    set x [median [lmap member $members {lindex $member 1}]]
    set y [median [lmap member $members {lindex $member 2}]]
    dict set result $region [list $x $y $members]
  }
  return $result
}

# TRUNKS
# A trunk is a list of points, each {name parent corners x y}. The path from the parent through the corners gets
# sg13g2_buf_16 repeaters at most trunk_spacing apart, the last one at the point itself.
set trunk_master [$db findMaster sg13g2_buf_16]
set trunk_spacing 1050.0

proc add_buffer {name input_net x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  set x [expr {$x - [$::trunk_master getWidth] / 2.0 / $::dbu}]
  set y [expr {$y - [$::trunk_master getHeight] / 2.0 / $::dbu}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $step} {
      set fraction [expr {$step > 0 ? $distance / $step : 0.0}]
      return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Returns {name net} for every point; the root's parent is the pad.
proc build_trunk {clock root_net points} {
  set nets [dict create pad $root_net]
  set where [dict create pad [driver_location $root_net]]
  foreach point $points {
    lassign $point name parent corners x y
    set path [list [dict get $where $parent] {*}$corners [list $x $y]]
    set length [path_length $path]
    set stages [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
    set net [dict get $nets $parent]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer clock_trunk_${clock}_$name
      if {$stage < $stages} {
        append buffer _$stage
      }
      set net [add_buffer $buffer $net {*}[point_along $path [expr {$length * $stage / $stages}]]]
    }
    dict set nets $name $net
    dict set where $name [list $x $y]
    puts [format "%s trunk %-10s from %-10s %5.0f um, %d buffers" $clock $name $parent $length $stages]
  }
  return $nets
}

proc move_sinks {clock regions nets} {
  dict for {region found} $regions {
    set net [dict get $nets $region]
    foreach member [lindex $found 2] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "%s tap %-8s %4d sinks, median %.0f %.0f" $clock $region [llength [lindex $found 2]] {*}[lrange $found 0 1]]
  }
}

# CLOCK GATES
# A core gate whose registers lie in several regions gets a copy for each region but its largest one, clocked from
# that region's tap and sharing the gate's enable and test inputs. A gated branch from one region to another routes
# round the SRAM block, which the placement estimate does not see: below the arbiter's word gate such a branch came
# out 0.8 ns late once routed.
set core_root [clock_root core_clk]
set copied_gates 0
foreach inst [$block getInsts] {
  if {![string match *gcp* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $core_root} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [region_of {*}[location $iterm] {south west north east channel0 channel1 channel2}] $iterm
    }
  }
  if {[dict size $loads] < 2} continue
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region iterms} $loads {llength $iterms}]] 0]
  dict for {region iterms} $loads {
    if {$region eq $largest} continue
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$copy getName]_gclk]
    $net setSigType [$gated getSigType]
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr copied_gates
  }
}
puts "clock gates copied into further regions: $copied_gates"

# Placement leaves a gate near its enable logic, up to a millimetre from its registers: a slot's DOUT gate sat in the
# east band with its registers in a channel, and 0.45 ns of leaf wire followed it. Each gate moves to the median of
# its loads, so that the long wire is its enable, which timing repair sees, and the gate joins its registers' tap.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *gcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {[median $xs] - [[$inst getMaster] getWidth] / 2.0 / $dbu}]
  set y [expr {[median $ys] - [[$inst getMaster] getHeight] / 2.0 / $dbu}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "clock gates moved to their loads: $moved_gates"
detailed_placement

# CORE CLOCK TRUNK
# Up the west band from a root in the southwest corner, into the middle channel and through it to the east band.
# The south band branches off at the root, the other channels and the north band off the west band.
set core_regions [regions_of $core_root {south west north east channel0 channel1 channel2}]
proc tap_x {regions region} { return [lindex [dict get $regions $region] 0] }
proc tap_y {regions region} { return [lindex [dict get $regions $region] 1] }
set core_points [list \
  [list root pad {} $west_x $south_y] \
  [list west_hub root {} $west_x $channel1_y] \
  [list middle_hub west_hub [list [list $block_x0 $channel1_y]] $center_x $channel1_y]]
# A band that holds no core_clk register gets no tap.
foreach region {south west channel0 channel1 channel2 north east} {
  if {![dict exists $core_regions $region]} {
    puts "core_clk: no sinks in $region, no tap"
    continue
  }
  switch $region {
    south { lappend core_points [list south root {} [tap_x $core_regions south] $south_y] }
    west { lappend core_points [list west west_hub {} $west_x [tap_y $core_regions west]] }
    channel0 { lappend core_points [list channel0 root [list [list $west_x $channel0_y]] [tap_x $core_regions channel0] $channel0_y] }
    channel1 { lappend core_points [list channel1 middle_hub {} [tap_x $core_regions channel1] $channel1_y] }
    channel2 { lappend core_points [list channel2 west_hub [list [list $west_x $channel2_y]] [tap_x $core_regions channel2] $channel2_y] }
    north { lappend core_points [list north west_hub [list [list $west_x $north_y]] [tap_x $core_regions north] $north_y] }
    east { lappend core_points [list east middle_hub [list [list $east_x $channel1_y]] $east_x [tap_y $core_regions east]] }
  }
}
set core_nets [build_trunk core $core_root $core_points]
move_sinks core_clk $core_regions $core_nets

# LINK CLOCK TRUNK
# The port logic sits at the four edges: one tap a band, the south band from the root, the others up the west band.
set link_root [clock_root link_clk]
set link_regions [regions_of $link_root {south west north east}]
set link_points [list [list root pad {} [expr {$west_x + 40.0}] [expr {$south_y - 40.0}]]]
foreach region {south west north east} {
  if {![dict exists $link_regions $region]} {
    puts "link_clk: no sinks in $region, no tap"
    continue
  }
  switch $region {
    south { lappend link_points [list south root {} [tap_x $link_regions south] [expr {$south_y - 40.0}]] }
    west { lappend link_points [list west root [list [list [expr {$west_x + 40.0}] [tap_y $link_regions west]]] [expr {$west_x + 40.0}] [tap_y $link_regions west]] }
    north { lappend link_points [list north root [list [list [expr {$west_x + 40.0}] [expr {$north_y + 40.0}]]] [tap_x $link_regions north] [expr {$north_y + 40.0}]] }
    east { lappend link_points [list east root [list [list [expr {$east_x - 40.0}] [expr {$south_y - 40.0}]]] [expr {$east_x - 40.0}] [tap_y $link_regions east]] }
  }
}
set link_nets [build_trunk link $link_root $link_points]
move_sinks link_clk $link_regions $link_nets

global_connect
detailed_placement

# LEAF TREES
# Below each tap and each clock gate the sinks are split by halves of their spread into groups of at most 8, with a
# buffer at each group's centre, level by level until the driver sees at most 8. The tree builder's own leaves were
# four to six levels deep under a gate of 75 registers, where this gives two.
set leaf_count 0

proc split_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {int(ceil($count / double($size)))}]
  set first [expr {int(ceil($count * ($groups / 2) / double($groups)))}]
  return [concat [split_groups [lrange $sorted 0 $first-1] $size] [split_groups [lrange $sorted $first end] $size]]
}

# Each buffer is sized for its group's wire, estimated from the group's spread and, for a buffer away from the
# group, the distance to its centre, and for its pins.
proc leaf_master {group {from {}}} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $from]} {
    lassign [centre_of_items $group] x y
    set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
  }
  set load [expr {1.5 * $wire * 0.2 + 5.0 * [llength $group]}]
  foreach {master limit} {sg13g2_buf_4 40.0 sg13g2_buf_8 100.0} {
    if {$load < $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

proc add_leaf {master x y} {
  set x [expr {min(max($x, $::core_x0 + 5.0), $::core_x1 - 5.0)}]
  set y [expr {min(max($y, $::core_y0 + 5.0), $::core_y1 - 5.0)}]
  set name clock_leaf_[incr ::leaf_count]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round(($x - [[$inst getMaster] getWidth] / 2.0 / $::dbu) * $::dbu)}] \
    [expr {round(($y - [[$inst getMaster] getHeight] / 2.0 / $::dbu) * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc join_items {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    if {[$iterm getNet] eq $net} continue
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc centre_of_items {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  return [list $x $y]
}

# items: {x y iterm}. Returns the top items, at most limit of them, still to be joined to the driver.
proc build_levels {items limit} {
  while {[llength $items] > $limit} {
    set next {}
    foreach group [split_groups $items 8] {
      lassign [centre_of_items $group] x y
      set inst [add_leaf [leaf_master $group] $x $y]
      join_items $group [[$inst findITerm X] getNet]
      lappend next [list $x $y [$inst findITerm A]]
    }
    set items $next
  }
  return $items
}

# The SRAM strips between the channels are closed to upright wires, so a group that spans two regions detours round
# the block. Registers below a gate are split by region first, each region gets its own subtree down from one
# buffer, and only those buffers share the wires between regions. Below a gate of the walk, the region-blind groups
# left 78 register clock pins over 150 ps of slew at global route.
proc by_region {items} {
  set found [dict create]
  foreach item $items {
    dict lappend found [region_of {*}[lrange $item 0 1] {south west north east channel0 channel1 channel2}] $item
  }
  return $found
}

# Each region's subtree ends in its share of the driver's fanout, so that a split by region adds no level where the
# regions' top buffers fit under the driver together.
proc build_registers {registers limit} {
  set by_region [by_region $registers]
  if {[dict size $by_region] <= 1} {
    return [build_levels $registers $limit]
  }
  set share [expr {max(1, $limit / [dict size $by_region])}]
  set top {}
  dict for {region items} $by_region {
    set subtree [build_levels $items $share]
    # A region small enough to need no level gets one anyway, so its registers sit as deep as the others'.
    if {$subtree eq $items} {
      set centre [centre_of_items $subtree]
      set inst [add_leaf [leaf_master $subtree] {*}$centre]
      join_items $subtree [[$inst findITerm X] getNet]
      set subtree [list [list {*}$centre [$inst findITerm A]]]
    }
    lappend top {*}$subtree
  }
  return [build_levels $top $limit]
}

proc is_gate {iterm} {
  return [regexp {gcp|_inv_|_buf_} [[[$iterm getInst] getMaster] getName]]
}

# Gates hang on their own, shallower branch, since their registers sit a gate and a tree further down.
proc build_leaves {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set item [list {*}[location $iterm] $iterm]
    if {[is_gate $iterm]} {
      lappend gates $item
    } else {
      lappend registers $item
    }
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  # A clock gate, an inverter from synthesis or a pad is a weak driver, so a buffer beside it drives even a few loads.
  # The SPI clock pad alone gave its three clock gates 0.7 ns of slew at slow. A gate can sit far from its registers,
  # so the buffer is sized for the distance too.
  set weak [expr {[regexp {gcp|_inv_|_buf_|IOPad} [[[$driver getInst] getMaster] getName]] \
    && ![string match clock_* [[$driver getInst] getName]]}]
  if {[llength $registers] + [llength $gates] <= 8 && [dict size [by_region $registers]] <= 1} {
    if {!$weak || [llength $registers] + [llength $gates] == 0} {
      return 0
    }
    set items [concat $registers $gates]
    set inst [add_leaf [leaf_master $items [location $driver]] {*}[location $driver]]
    join_items $items [[$inst findITerm X] getNet]
    [$inst findITerm A] connect $net
    return 1
  }
  set limit [expr {[llength $gates] && [llength $registers] ? 4 : 8}]
  set top [concat [build_registers $registers $limit] [build_levels $gates $limit]]
  # One strong buffer beside a weak driver drives the spread. Below a pad, whose loads can lie a millimetre away, a
  # second buffer amid the loads takes them.
  if {$weak} {
    if {[string match *IOPad* [[[$driver getInst] getMaster] getName]]} {
      set centre [centre_of_items $top]
      set inst [add_leaf [leaf_master $top] {*}$centre]
      join_items $top [[$inst findITerm X] getNet]
      set top [list [list {*}$centre [$inst findITerm A]]]
    }
    set inst [add_leaf [leaf_master $top [location $driver]] {*}[location $driver]]
    join_items $top [[$inst findITerm X] getNet]
    set top [list [list {*}[location $driver] [$inst findITerm A]]]
  }
  join_items $top $net
  return 1
}

# Taps, and the gates and inverters below them
proc clock_nets_below {nets} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_gate $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set tap_nets [list [clock_root spi_sclk]]
foreach {regions nets} [list $core_regions $core_nets $link_regions $link_nets] {
  foreach region [dict keys $regions] {
    lappend tap_nets [dict get $nets $region]
  }
}
set built 0
foreach name [clock_nets_below $tap_nets] {
  incr built [build_leaves [$block findNet $name]]
}
puts "leaf trees: $built nets, $leaf_count buffers"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# BALANCE
# Top down from the pad, every tree cell whose latest register is early of the clock's latest gets delay cells at
# its input, so whole taps and gate branches move at once. Latencies are the late ones at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_count 0

proc tree_children {inst} {
  set children {}
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_gate $load] || [string match clock_* [[$load getInst] getName]]} {
        lappend children [$load getInst]
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $children $sinks]
}

proc pin_late {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# Latest register below each tree cell, measured once a pass into ::latest before any edit.
proc measure {inst} {
  lassign [tree_children $inst] children sinks
  set late 0.0
  foreach sink $sinks {
    set late [expr {max($late, [pin_late $sink])}]
  }
  foreach child $children {
    set late [expr {max($late, [measure $child])}]
  }
  set ::latest([$inst getName]) $late
  return $late
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

proc add_delay {inst master} {
  set input [clock_input $inst]
  set parent [$input getNet]
  set name clock_delay_[incr ::delay_count]
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $parent
  [$cell findITerm X] connect $net
  $input connect $net
  set box [$inst getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
}

# Delay cells are chosen by their longest delay at the slow corner with a light load, so a pass falls short rather
# than over, and the next pass times the tree afresh: an edited net has no wire estimate until then.
set delay_cells {sg13g2_dlygate4sd3_1 0.85 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.4 sg13g2_buf_2 0.2}

proc balance {inst target added} {
  set deficit [expr {$target - $::latest([$inst getName]) - $added}]
  set tolerance [expr {[string match clock_trunk_* [$inst getName]] ? 0.08 : 0.25}]
  set here 0.0
  if {$deficit > $tolerance} {
    foreach {master delay} $::delay_cells {
      while {$deficit - $here >= $delay} {
        add_delay $inst $master
        set here [expr {$here + $delay}]
      }
    }
  }
  foreach child [lindex [tree_children $inst] 0] {
    balance $child $target [expr {$added + $here}]
  }
}

foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set before $delay_count
  foreach clock {core link} {
    set root [$block findInst clock_trunk_${clock}_root]
    set late [measure $root]
    if {$pass == 1} {
      set target($clock) $late
    }
    puts [format "balance pass %d %s: latest register %.3f ns, target %.3f" $pass $clock $late $target($clock)]
    balance $root $target($clock) 0.0
  }
  puts "balance pass $pass: [expr {$delay_count - $before}] delay cells"
  if {$delay_count == $before} break
}
global_connect
detailed_placement
write_db $build/6_cts_tree.odb

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now that the tree
# exists. Setup is repaired at the slow corner and hold at both, the fast one binding except at the SRAM address pins.
set ::clock_tree_built 1
read_flow_sdc
# Reading the constraints creates the clocks afresh, as ideal ones.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report cts_tree

# Sizing first, then buffering, whose rebuffer chains are taken out again before sizing finishes.
repair_timing -setup -sequence "sizeup,swap,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
repair_timing -setup -sequence "sizeup,swap,buffer,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap,clone" -repair_tns 100 -max_passes 1000 -skip_last_gasp
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -max_passes 1000 -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
stage_report cts
write_db $build/6_cts.odb
