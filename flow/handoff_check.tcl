set_thread_count 4
set handoff $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow typical fast}
set failures {}

# VIEWS
set views [list fowey.lef fowey.v]
foreach corner $corners {
  lappend views fowey_$corner.lib fowey_$corner.spef
}
foreach view $views {
  if {![file isfile $handoff/$view]} {
    error "handoff-check FAIL: no $handoff/$view"
  }
}

# Runs a read or report and keeps the tool's messages. Every warning and error fails the check, except the link
# warning for the bond pad, which is a cover cell without a timing model.
proc logged {label script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} result]
  set messages [utl::teeStringEnd]
  if {$status} {
    lappend ::failures "$label: $result"
  }
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line] && ![regexp {ORD-2011\] LEF master bondpad_\S+ has no liberty cell} $line]} {
      lappend ::failures "$label: $line"
    }
  }
  return $messages
}

# KIT LIBRARIES
set conditions {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $conditions $corner] cells pads memories
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$memories.lib
  }
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
# The kit has no bond pad view, so the one the flow placed comes from the platform.
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# NETLIST
logged netlist {
  read_verilog $handoff/fowey.v
  link_design fowey
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "handoff-check FAIL: $handoff/fowey.v does not link as fowey"
}
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]
puts "netlist: [llength $ports] ports, [llength [$block getInsts]] instances"

# ABSTRACT
logged abstract {
  read_lef $handoff/fowey.lef
}
set master [[ord::get_db] findMaster fowey]
set supplies {}
if {$master eq "NULL"} {
  lappend failures "abstract: $handoff/fowey.lef defines no macro fowey"
} else {
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  if {[lsort $signals] ne $ports} {
    lappend failures "abstract: macro fowey has signal pins that differ from the netlist ports"
  }
  if {![llength $supplies]} {
    lappend failures "abstract: macro fowey has no supply pin"
  }
  puts "abstract: macro fowey [$master getType], [llength $signals] signal pins, supply pins [lsort $supplies]"
}

# TIMING MODELS
# A model lists each bus as well as its bits, and the supply pins as plain inputs.
foreach corner $corners {
  logged "$corner model" {
    read_liberty -corner $corner $handoff/fowey_$corner.lib
  }
  set cell [get_lib_cells -quiet fowey_$corner/fowey]
  if {![llength $cell]} {
    lappend failures "$corner model: $handoff/fowey_$corner.lib defines no cell fowey in library fowey_$corner"
    continue
  }
  set names {}
  foreach pin [get_lib_pins fowey_$corner/fowey/*] {
    lappend names [get_name $pin]
  }
  set missing {}
  foreach port $ports {
    if {$port ni $names} {
      lappend missing $port
    }
  }
  set extra {}
  foreach name $names {
    if {$name ni $ports && $name ni $supplies && ![llength [lsearch -glob $ports "$name\\\[*"]]} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    lappend failures "$corner model: cell fowey lacks pins {$missing} and has pins {$extra} that the netlist lacks"
  }
  puts "$corner model: cell fowey with [llength $names] pins"
}

# WIRELESS NETS
# Extraction writes no parasitics for a net without wires. A port net joins its pad and bond pad by abutment, and
# an output with no load has nothing to annotate. Both are listed by driver and accepted, any other net is not.
set wireless {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  set masters {}
  foreach iterm $iterms {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  set pad_pins [llength [lsearch -all -regexp $masters {^(bondpad_|sg13g2_IOPad)}]]
  if {[llength $bterms] == 1 && [llength $iterms] == 2 && $pad_pins == 2} {
    set bterm [lindex $bterms 0]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    } else {
      set pad [lindex $iterms [lsearch -regexp $masters {^sg13g2_IOPad}]]
      set driver [[$pad getInst] getName]/[[$pad getMTerm] getName]
    }
    dict set wireless [string map {\\ {}} $driver] abutment
  } elseif {![llength $bterms] && [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set iterm [lindex $iterms 0]
    dict set wireless [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] unloaded
  }
}

# PARASITICS
foreach corner $corners {
  logged "$corner parasitics" {
    read_spef -name $corner -corner $corner $handoff/fowey_$corner.spef
  }
  set report [logged "$corner annotation" {
    report_parasitic_annotation -name $corner -report_unannotated
  }]
  set pattern {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.}
  if {![regexp $pattern $report -> count listed partial]} {
    lappend failures "$corner parasitics: the annotation report cannot be read"
    continue
  }
  set drivers [split [string trim $listed] \n]
  if {[llength $drivers] != $count} {
    lappend failures "$corner parasitics: $count unannotated drivers reported, [llength $drivers] listed"
    continue
  }
  set accepted {abutment 0 unloaded 0}
  set unannotated {}
  foreach driver $drivers {
    set driver [string map {\\ {}} [string trim $driver]]
    if {[dict exists $wireless $driver]} {
      dict incr accepted [dict get $wireless $driver]
    } else {
      lappend unannotated $driver
    }
  }
  if {[llength $unannotated]} {
    lappend failures "$corner parasitics: [llength $unannotated] nets without parasitics,\
      first [lrange $unannotated 0 4]"
  }
  if {$partial} {
    lappend failures "$corner parasitics: $partial nets partly annotated"
  }
  puts "$corner parasitics: $count drivers unannotated, [dict get $accepted abutment] pad to bond pad nets,\
    [dict get $accepted unloaded] unloaded outputs, [llength $unannotated] others; $partial partly annotated"
}

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "handoff-check FAIL: [llength $failures] items"
  exit 1
}
puts "handoff-check PASS"
