source flow/setup.tcl
load_stage 4_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup is not clean"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] SRAMs in the design, expected 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend failures "$name is off the 5 nm manufacturing grid"
  }
  # Pins face the channel: the lower SRAM of a pair is flipped.
  regexp {\[(\d)\][^\[]*u_macro$} [string map {\\ {}} $name] -> slot
  set expected [expr {$slot % 2 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    lappend failures "$name has orientation [$inst getOrient], expected $expected"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLY PINS
set supply_nets {VDD VSS IOVDD IOVSS}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supply_nets} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins > 20} {
  lappend failures "[expr {$open_pins - 20}] more supply pins are not on a supply net"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "checks passed: constraints, 12 SRAMs, supply pins"
