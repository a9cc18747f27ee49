source flow/setup.tcl
load_stage 5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {port pin} {
  set pad [$::block findInst u_pad_$port]
  if {$pad eq "NULL"} {
    error "no pad for port $port"
  }
  return [[$pad findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set scan_enable [pad_net scan_en p2c]
set test_mode [pad_net test_mode p2c]

# CLOCK DOMAINS
# A flop belongs to the clock pad that its clock pin traces back to, through buffers, inverters and clock gates.
# An odd count of inverters puts it on the falling edge.
set clock_pads {}
foreach clock {core_clk link_clk spi_sclk} {
  dict set clock_pads [[pad_net $clock p2c] getId] $clock
}
set clock_roots {}

proc clock_root {net} {
  set id [$net getId]
  if {[dict exists $::clock_roots $id]} {
    return [dict get $::clock_roots $id]
  }
  if {[dict exists $::clock_pads $id]} {
    set root [list [dict get $::clock_pads $id] 0]
  } else {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_buf_* - sg13g2_dlygate* {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
      sg13g2_inv_* {
        lassign [clock_root [[$inst findITerm A] getNet]] clock inversions
        set root [list $clock [expr {$inversions + 1}]]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      }
      default {
        error "clock net [$net getName] is driven by [$inst getName] ($master)"
      }
    }
  }
  dict set ::clock_roots $id $root
  return $root
}

# A flop never follows the cell that drives its data input (through buffers), so a chain link is never the same
# connection as the functional one.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set source [$driver getInst]
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      return [$source getId]
    }
    set net [[$source findITerm A] getNet]
  }
  return -1
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] clock inversions
  lassign [location_of [$inst findITerm CLK]] x y
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set synchronizer [regexp {(\.stage[12]|_sync\.q)(\[\d+\])?\$} [string map {\\ {}} [$inst getName]]]
  dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $edge $synchronizer \
    [data_source $inst] [$inst getId]]
}
dict for {clock members} $flops {
  set falling [llength [lsearch -all -index 3 $members fall]]
  set stages [llength [lsearch -all -index 4 $members 1]]
  puts "scan flops on $clock: [llength $members], $falling on the falling edge, $stages synchronizer stages"
}

# CHAIN PINS
# Chain 2N+b runs from linkN_rx_data[b] to linkN_tx_data[b]. The domain with the fewest chains picks first and takes
# the free pins nearest the centre of its flops.
set chain_counts {spi_sclk 1 link_clk 4 core_clk 7}
set pin_xy {}
foreach link {0 1 2 3 4 5} {
  foreach bit {0 1} {
    lassign [location_of [[$block findInst u_pad_link${link}_rx_data_$bit] findITerm p2c]] x y
    dict set pin_xy [expr {2 * $link + $bit}] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

proc centre_of {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set domain_pins {}
dict for {clock count} $chain_counts {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  lassign [centre_of [dict get $flops $clock]] cx cy
  set free {}
  dict for {chain xy} $pin_xy {
    if {$chain in [concat {*}[dict values $domain_pins]]} continue
    lappend free [list $chain [distance $cx $cy {*}$xy]]
  }
  set taken {}
  foreach pick [lrange [lsort -real -index 1 $free] 0 $count-1] {
    lappend taken [lindex $pick 0]
  }
  dict set domain_pins $clock $taken
}
if {[llength [concat {*}[dict values $domain_pins]]] != 12} {
  error "chains take [llength [concat {*}[dict values $domain_pins]]] of the 12 link data pins"
}

# CHAIN MEMBERS
# Flops and pins are sorted by angle around the centre of the domain's flops, and the flops are cut into runs of
# equal length, one for each pin in the same order. The start of the first run and the pairing of runs with pins
# are chosen for the least distance from each pin to the centre of its run.
proc angle_of {x y cx cy} {
  return [expr {atan2($y - $cy, $x - $cx)}]
}

proc split_domain {members chains} {
  global pin_xy
  lassign [centre_of $members] cx cy
  set sorted {}
  foreach member $members {
    lappend sorted [list {*}$member [angle_of [lindex $member 1] [lindex $member 2] $cx $cy]]
  }
  set sorted [lsort -real -index end $sorted]
  set pin_order {}
  foreach chain $chains {
    lappend pin_order [list $chain [angle_of {*}[dict get $pin_xy $chain] $cx $cy]]
  }
  set pin_order [lsort -real -index 1 $pin_order]
  set count [llength $sorted]
  set runs [llength $chains]
  set doubled [concat $sorted $sorted]
  # running sums of x and y over the doubled list
  set sum_x {0.0}
  set sum_y {0.0}
  foreach member $doubled {
    lappend sum_x [expr {[lindex $sum_x end] + [lindex $member 1]}]
    lappend sum_y [expr {[lindex $sum_y end] + [lindex $member 2]}]
  }
  set steps [expr {min($count, 16 * $runs)}]
  set best {}
  for {set step 0} {$step < $steps} {incr step} {
    set start [expr {$step * $count / $steps}]
    set bounds {}
    set first $start
    for {set run 0} {$run < $runs} {incr run} {
      set size [expr {$count / $runs + ($run < $count % $runs)}]
      lappend bounds [list $first [expr {$first + $size}]]
      incr first $size
    }
    for {set offset 0} {$offset < $runs} {incr offset} {
      set cost 0.0
      for {set run 0} {$run < $runs} {incr run} {
        lassign [lindex $bounds $run] low high
        set size [expr {$high - $low}]
        set x [expr {([lindex $sum_x $high] - [lindex $sum_x $low]) / $size}]
        set y [expr {([lindex $sum_y $high] - [lindex $sum_y $low]) / $size}]
        set chain [lindex $pin_order [expr {($run + $offset) % $runs}] 0]
        set cost [expr {$cost + $size * [distance $x $y {*}[dict get $pin_xy $chain]]}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $bounds $offset]
      }
    }
  }
  lassign $best cost bounds offset
  set split {}
  for {set run 0} {$run < $runs} {incr run} {
    lassign [lindex $bounds $run] low high
    set chain [lindex $pin_order [expr {($run + $offset) % $runs}] 0]
    dict set split $chain [lrange $doubled $low [expr {$high - 1}]]
  }
  return $split
}

# CHAIN ORDER
# Falling-edge flops lead their chain, so a chain never needs a lockup latch. The tail is the flop nearest the
# transmit pad that is not a synchronizer stage, and the rest follow the nearest free flop from the head pad on.
proc nearest_tour {members x y previous} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach member $members {
      set d [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {[lindex $member 5] == $previous} {
        set d [expr {$d + 1e6}]
      }
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    set x [lindex $member 1]
    set y [lindex $member 2]
    set previous [lindex $member 6]
    set members [lreplace $members $best $best]
  }
  return $order
}

# Nearest-neighbour tours strand a few flops and jump back for them later. Each hop over 40 um is paired with every
# other hop, and the run between them is reversed where that shortens the chain; a flop at either end of such a
# hop is moved to the place where it adds the least. The ends of the chain stay in place.
proc follows_source {points first last} {
  for {set index $first} {$index < $last} {incr index} {
    if {[lindex $points $index+1 5] == [lindex $points $index 6]} {
      return 1
    }
  }
  return 0
}

proc gap {points i j} {
  return [expr {abs([lindex $points $i 1] - [lindex $points $j 1]) + abs([lindex $points $i 2] - [lindex $points $j 2])}]
}

proc reverse_runs {points a} {
  set last [expr {[llength $points] - 2}]
  set moves {}
  for {set b 0} {$b <= $last} {incr b} {
    if {abs($a - $b) < 2} continue
    set i [expr {min($a, $b)}]
    set j [expr {max($a, $b)}]
    set gain [expr {[gap $points $i $i+1] + [gap $points $j $j+1] - [gap $points $i $j] - [gap $points $i+1 $j+1]}]
    if {$gain > 1e-6} {
      lappend moves [list $gain $i $j]
    }
  }
  foreach move [lsort -real -decreasing -index 0 $moves] {
    lassign $move gain i j
    set trial [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
    if {![follows_source $trial $i [expr {$j + 1}]]} {
      return $trial
    }
  }
  return {}
}

proc move_flop {points k} {
  set last [expr {[llength $points] - 2}]
  if {$k < 1 || $k > $last} {
    return {}
  }
  set saving [expr {[gap $points $k-1 $k] + [gap $points $k $k+1] - [gap $points $k-1 $k+1]}]
  set moves {}
  for {set p 0} {$p <= $last} {incr p} {
    if {$p == $k || $p == $k - 1} continue
    set cost [expr {[gap $points $p $k] + [gap $points $k $p+1] - [gap $points $p $p+1]}]
    if {$cost < $saving - 1e-6} {
      lappend moves [list $cost $p]
    }
  }
  set member [lindex $points $k]
  set rest [lreplace $points $k $k]
  foreach move [lsort -real -index 0 $moves] {
    set p [lindex $move 1]
    set at [expr {$p < $k ? $p + 1 : $p}]
    set trial [linsert $rest $at $member]
    if {![follows_source $trial [expr {min($k, $at) - 1}] [expr {max($k, $at) + 1}]]} {
      return $trial
    }
  }
  return {}
}

proc shorten_tour {points} {
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set a 0} {$a < [llength $points] - 1} {incr a} {
      if {[gap $points $a $a+1] <= 40.0} continue
      foreach move [list [list reverse_runs $points $a] [list move_flop $points $a] [list move_flop $points [expr {$a + 1}]]] {
        set trial [{*}$move]
        if {[llength $trial]} {
          set points $trial
          set improved 1
          break
        }
      }
    }
    if {!$improved} break
  }
  return $points
}

proc order_chain {members x y head tail_x tail_y} {
  set falling [lsearch -all -inline -index 3 $members fall]
  set rising [lsearch -all -inline -index 3 $members rise]
  set tail ""
  set tail_distance Inf
  set index 0
  foreach member $rising {
    set d [distance [lindex $member 1] [lindex $member 2] $tail_x $tail_y]
    if {![lindex $member 4] && $d < $tail_distance} {
      set tail $index
      set tail_distance $d
    }
    incr index
  }
  if {$tail eq ""} {
    error "no flop can end the chain at $tail_x $tail_y"
  }
  set last [lindex $rising $tail]
  set order [nearest_tour $falling $x $y $head]
  set start [list head $x $y rise 0 -1 $head]
  if {[llength $order]} {
    set start [lindex $order end]
  }
  set rising [nearest_tour [lreplace $rising $tail $tail] [lindex $start 1] [lindex $start 2] [lindex $start 6]]
  set rising [shorten_tour [concat [list $start] $rising [list $last]]]
  return [concat $order [lrange $rising 1 end]]
}

set chains {}
dict for {clock chain_pins} $domain_pins {
  dict for {chain members} [split_domain [dict get $flops $clock] $chain_pins] {
    set link [expr {$chain / 2}]
    set bit [expr {$chain % 2}]
    lassign [location_of [[$block findInst u_pad_link${link}_tx_data_$bit] findITerm c2p]] tail_x tail_y
    set head [[$block findInst u_pad_link${link}_rx_data_$bit] getId]
    set order [order_chain $members {*}[dict get $pin_xy $chain] $head [expr {$tail_x / double($dbu)}] [expr {$tail_y / double($dbu)}]]
    if {[follows_source [concat [list [list head 0 0 rise 0 -1 $head]] $order] 0 [llength $order]]} {
      error "chain $chain has a flop right behind the driver of its data input"
    }
    dict set chains $chain [list $clock $order]
  }
}

# STITCHING
# The head takes the receive pad's output through an AND with test_mode, each flop takes the output of the one
# before, and a mux in front of the transmit pad passes the tail while test_mode is high. The AND holds every head's
# scan input at 0 in the functional modes, so no path runs from a board input into another domain's scan input. A scan hop over 100 um starts with a buffer beside its
# source, so the long wire does not load the functional net.
set mux_master [$db findMaster sg13g2_mux2_1]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set core [$block getCoreArea]
set hop_limit 100.0
set scan_length 0.0
set hop_buffers 0

proc place_near {inst x y} {
  set master [$inst getMaster]
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_hop {net x y iterm} {
  lassign [location_of $iterm] next_x next_y
  set hop [expr {[distance $x $y $next_x $next_y] / double($::dbu)}]
  set ::scan_length [expr {$::scan_length + $hop}]
  if {$hop > $::hop_limit} {
    incr ::hop_buffers
    set buffer [odb::dbInst_create $::block $::buffer_master scan_buffer_$::hop_buffers]
    set wire [odb::dbNet_create $::block scan_wire_$::hop_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $wire
    place_near $buffer $x $y
    set net $wire
  }
  $iterm connect $net
}

# One buffer beside the test_mode pad drives the transmit muxes and the head gates. The pad already drives its fanout
# limit, so the buffer also takes the SPI target's loads, which run at 10 MHz; the core and link reset bypasses keep
# their short path.
set select [odb::dbInst_create $block $buffer_master scan_out_select_buffer]
set select_net [odb::dbNet_create $block scan_out_select]
foreach iterm [$test_mode getITerms] {
  if {[string match u_core.u_spi.* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $select_net
  }
}
[$select findITerm A] connect $test_mode
[$select findITerm X] connect $select_net
place_near $select {*}[location_of [[$block findInst u_pad_test_mode] findITerm p2c]]

set chain_file [open $build/scan_chains.txt.new w]
puts $chain_file "chain\tdomain\thead\ttail\tlength\tfalling\tflops"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set link [expr {$chain / 2}]
  set bit [expr {$chain % 2}]
  lassign [location_of [[$block findInst u_pad_link${link}_rx_data_$bit] findITerm p2c]] x y
  set gate_input [pad_net link${link}_rx_data_$bit p2c]
  # A core chain's head clocks about 3.7 ns after the clock pad at slow, later than the 2 ns for which the tester
  # holds the receive data, so the scan input starts with a delay cell. Shift runs at 50 ns and has setup to spare.
  if {$clock eq "core_clk"} {
    set delay [odb::dbInst_create $block $delay_master scan_in_delay_link${link}_$bit]
    set delayed [odb::dbNet_create $block scan_in_delayed_link${link}_$bit]
    [$delay findITerm A] connect $gate_input
    [$delay findITerm X] connect $delayed
    place_near $delay $x $y
    set gate_input $delayed
  }
  set gate [odb::dbInst_create $block $and_master scan_in_gate_link${link}_$bit]
  set previous [odb::dbNet_create $block scan_in_link${link}_rx_data_$bit]
  [$gate findITerm A] connect $gate_input
  [$gate findITerm B] connect $select_net
  [$gate findITerm X] connect $previous
  place_near $gate $x $y
  set names {}
  foreach member $order {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    scan_hop $previous $x $y $scan_input
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getId]]
      $output connect $previous
    }
    lassign [location_of $output] x y
    lappend names [$inst getName]
  }

  set pad_input [[$block findInst u_pad_link${link}_tx_data_$bit] findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_link${link}_$bit]
  set mux_net [odb::dbNet_create $block scan_out_link${link}_tx_data_$bit]
  $pad_input disconnect
  $pad_input connect $mux_net
  [$mux findITerm X] connect $mux_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm S] connect $select_net
  place_near $mux {*}[location_of $pad_input]
  scan_hop $previous $x $y [$mux findITerm A1]

  set falling [llength [lsearch -all -index 3 $order fall]]
  puts $chain_file [join [list $chain $clock link${link}_rx_data\[$bit\] link${link}_tx_data\[$bit\] [llength $order] $falling [join $names " "]] "\t"]
  puts [format "chain %2d %-8s link%d_rx_data\[%d\] -> link%d_tx_data\[%d\]  %4d flops, %d on the falling edge" \
    $chain $clock $link $bit $link $bit [llength $order] $falling]
}
close $chain_file
puts [format "scan wiring, pin to pin: %.0f um, %d hops over %.0f um buffered" $scan_length $hop_buffers $hop_limit]

# SCAN ENABLE
# Every scan flop and every clock gate takes scan_en, through buffers at most, so shift clocks pass every gate.
proc driven_by {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $root}]
}

set rewired 0
set checked 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SCE]
  incr checked
  if {[driven_by [$test_enable getNet] $scan_enable]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
}
puts "test enables: $checked, $rewired of them joined to scan_en here"

# UNUSED TIE CELLS
# Stitching takes scan inputs off the tie cells that held them, and a tie cell left without a load is removed.
set unused_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr unused_ties
}
puts "unused tie cells removed: $unused_ties"

# REPAIR AND LEGALIZATION
# The new scan nets add one load to each flop output and the transmit muxes load test_mode, so fanout, slew and
# capacitance are repaired again before the new cells are legalized.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3

write_db $build/5s_scan.odb
file rename -force $build/scan_chains.txt.new $build/scan_chains.txt
