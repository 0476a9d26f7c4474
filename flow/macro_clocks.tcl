# SRAM CLOCKS
# Each SRAM takes its clock from the net that clocks its read capture's clock
# gate. The macro then sees the clock ahead of its capture flops by the gate's
# delay and the gated branch below it, whatever balance the tree builder chose,
# and the read path gets that lead as a property of the structure.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a flop, through the tree's buffers.
proc clock_gate_of { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set cell [$driver getInst]
    if { [$cell findITerm GCLK] ne "NULL" } {
      return $cell
    }
    set input [$cell findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# LEAD STAGE
# A 512x64 read needs more lead than the gate and its branch give, so a cell
# (SRAM_LEAD_BUFFER) goes between the capture gate and the branch below it. It
# is placed on the gate, and the repair's legalization moves it beside it.
proc lead_stage { gate } {
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  set branch [$output getNet]
  set name "lead_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
  set master [[ord::get_db] findMaster $::env(SRAM_LEAD_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set gated [odb::dbNet_create $block "${name}_in"]
  $gated setSigType CLOCK
  $output disconnect
  $output connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: lead stage %s below %s" $name [$gate getName]]
}

# Tree buffers may go below, so the macros are listed first.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {A_DOUT[0]}] ne "NULL" } {
    lappend macros $inst
  }
}

# The flops that a read net reaches, through any buffers on it.
proc read_flops { net } {
  set flops {}
  foreach sink [$net getITerms] {
    set cell [$sink getInst]
    if { ![$sink isInputSignal] || [[$cell getMaster] isBlock] } {
      continue
    }
    if { [$cell findITerm CLK] ne "NULL" } {
      lappend flops $cell
    } elseif { [$cell findITerm X] ne "NULL" && [[$cell findITerm X] getNet] ne "NULL" } {
      lappend flops {*}[read_flops [[$cell findITerm X] getNet]]
    }
  }
  return $flops
}

set moved 0
foreach macro $macros {
  set gates {}
  foreach iterm [$macro getITerms] {
    if { ![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach cell [read_flops [$iterm getNet]] {
      set gate [clock_gate_of $cell]
      if { $gate eq "" } {
        utl::error FLW 9851 "[$cell getName] on the read data of [$macro getName] has no clock gate above it"
      }
      dict set gates [$gate getName] $gate
    }
  }
  if { [dict size $gates] != 1 } {
    utl::error FLW 9852 "the read capture of [$macro getName] sits below [dict size $gates] clock gates, not one"
  }
  set gate [lindex [dict values $gates] 0]
  set gate_net [[$gate findITerm CLK] getNet]
  if { $::env(SRAM_LEAD_BUFFER) ne "" && [[$macro getMaster] getName] eq $::env(SRAM_MASTER) } {
    lead_stage $gate
  }
  set clock_pin [$macro findITerm A_CLK]
  set old_net [$clock_pin getNet]
  if { $old_net eq $gate_net } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $gate_net
  incr moved

  # A tree buffer left without a load goes with its net.
  if { [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set driver [driver_of $old_net]
    if { $driver ne "" } {
      set buffer [$driver getInst]
      odb::dbInst_destroy $buffer
    }
    odb::dbNet_destroy $old_net
  }
  puts [format "SRAM clock: %s on the clock of %s" [$macro getName] [$gate getName]]
}
puts "SRAM clock: $moved macros moved beside their capture clock gates"
