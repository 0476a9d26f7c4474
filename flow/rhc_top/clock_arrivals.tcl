# CLOCK ARRIVALS
# Shared by the clock tree's hook and the lead trim on the routed layout.

# Midway between early and late arrival of the rising core clock at a pin, or
# an empty string where the pin sees only its falling edge.
proc rising_arrival { pin scene clock } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm GCLK] eq "NULL" && ![$master isBlock]}]
}

# PORT REGISTERS
# Registers that a port of the interface reaches, or that reach it, through
# buffers and logic.
proc port_registers { patterns } {
  set found {}
  set visited {}
  set queue {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$port getName]] } {
        lappend queue [list [$port getNet] [$port getIoType]]
      }
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net direction
    if { [dict exists $visited "[$net getName] $direction"] } {
      continue
    }
    dict set visited "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if { !$toward } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] $inst
        continue
      }
      if { [$inst findITerm GCLK] ne "NULL" } {
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if { $next && [$other getNet] ne "NULL" } {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_pin { inst } {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
}

proc mean_arrival { insts scene clock } {
  set values {}
  foreach inst $insts {
    set arrival [rising_arrival [clock_pin $inst] $scene $clock]
    if { $arrival ne "" } {
      lappend values $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
