# RELEASE 1.2: SHARED PROCEDURES
# Pin locations, loads and buffer sizes by load, for the clock leaves and the SRAM pin diodes. The edits by
# placement over the whole design are in recovery.py, which is faster. No stage of release 1.1 reads this file.

# Pin capacitance in fF from the first Liberty view of the pin's cell, cached by cell and pin.
proc r12_pin_cap {iterm} {
  set key "[[$iterm getInst] getMaster] [[$iterm getMTerm] getName]"
  if {![info exists ::r12_caps($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    set ::r12_caps($key) [expr {$lib_pin eq "" ? 5.0 : 1000.0 * [get_property $lib_pin capacitance]}]
  }
  return $::r12_caps($key)
}

# Location in um: a macro's or pad's pin where it lies, else the centre of the cell.
proc r12_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isPad]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The SRAMs' outlines in um, each 1 um inside its edges, so that pins on an edge lie outside.
proc r12_extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Estimated load in fF of a group's net: its pins, and its wire at 0.21 fF/um over 1.3 times the half perimeter of
# the pins and the driver.
proc r12_group_load {items {from {}}} {
  set points $items
  if {[llength $from]} {
    lappend points [list {*}$from {}]
  }
  lassign [r12_extent $points] x0 y0 x1 y1
  set load [expr {0.21 * 1.3 * (($x1 - $x0) + ($y1 - $y0))}]
  foreach item $items {
    set load [expr {$load + [r12_pin_cap [lindex $item 2]]}]
  }
  return $load
}

# The smallest buffer whose output slew at the typical corner stays near 100 ps at this load (from the kit's
# tables: 104 ps at 23, 47, 94 and 187 fF for sg13g2_buf_1, 2, 4 and 8). scale below 1 keeps more margin.
proc r12_buffer_for {load {smallest sg13g2_buf_1} {scale 1.0}} {
  set sizes {sg13g2_buf_1 20.0 sg13g2_buf_2 40.0 sg13g2_buf_4 80.0 sg13g2_buf_8 160.0}
  set start [lsearch -exact $sizes $smallest]
  foreach {master limit} [lrange $sizes $start end] {
    if {$load < $scale * $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

