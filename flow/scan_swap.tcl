set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]

# SCAN ENABLE NET

set scan_enable_port [$::scan_block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 9701 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $::scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# SCAN TWIN OF EACH FLOP MASTER

# A plain flop sg13g2_dfXXX has its mux-D twin in sg13g2_sdfXXX, with the same
# pins plus SCD and SCE.
proc scan_twin { master } {
  set name [$master getName]
  if { ![regsub {^(sg13g2_)(df[a-z]*_[0-9]+)$} $name {\1s\2} twin_name] } {
    return ""
  }
  set twin [$::scan_db findMaster $twin_name]
  if { $twin eq "NULL" } {
    utl::error FLW 9702 "scan swap: $name has no scan twin $twin_name"
  }
  foreach mterm [$master getMTerms] {
    if { [$twin findMTerm [$mterm getName]] eq "NULL" } {
      utl::error FLW 9703 "scan swap: $twin_name lacks pin [$mterm getName] of $name"
    }
  }
  foreach pin {SCD SCE} {
    if { [$twin findMTerm $pin] eq "NULL" } {
      utl::error FLW 9704 "scan swap: $twin_name has no pin $pin"
    }
  }
  return $twin
}

# SWAP

# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name with the same connections. This runs before the power grid
# exists, because replacing instances once it is built crashes on this kit.
set swapped_count [dict create]
set plain_flops {}
foreach inst [$::scan_block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^sg13g2_df} [$master getName]] } {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if { $twin eq "" } {
    continue
  }

  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::scan_block $twin $name]
  if { $module ne "NULL" && $module ne [$::scan_block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net

  dict incr swapped_count "[$master getName] -> [$twin getName]"
}

# REPORT

set total 0
puts "scan swap:"
dict for {pair count} $swapped_count {
  puts [format "  %-40s %6d" $pair $count]
  incr total $count
}
puts [format "  %-40s %6d" "scan flops" $total]

set left {}
foreach inst [$::scan_block getInsts] {
  if { [regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]] } {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 9705 "scan swap: storage cells without a scan twin: [join [lrange $left 0 9] {, }]"
}
if { $total == 0 } {
  utl::error FLW 9706 "scan swap: no flop was swapped"
}
