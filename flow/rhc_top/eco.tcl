source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc cell_count { } {
  set count 0
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      incr count
    }
  }
  return $count
}

set cells_before [cell_count]

# EDITS
# The edit file, written from the patched netlist and this layout, calls the
# three procedures below. New cells start on the mean place of the registers
# that they feed, and every changed net loses its wires.
set new_cells {}
set changed_nets {}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "the layout has no net $name"
  }
  return $net
}

proc eco_new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::changed_nets $name
}

proc eco_new_cell { name master pins registers } {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $cell eq "NULL" } {
    error "cell $name of $master could not be made"
  }
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect [find_net $net]
    lappend ::changed_nets $net
  }
  set x 0
  set y 0
  foreach register $registers {
    set box [[$::block findInst $register] getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
  }
  set count [llength $registers]
  $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

proc eco_rewire { instance pin old new } {
  set inst [$::block findInst $instance]
  if { $inst eq "NULL" } {
    error "the layout has no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if { [[$iterm getNet] getName] ne $old } {
    error "$instance/$pin reads [[$iterm getNet] getName], not $old"
  }
  $iterm disconnect
  $iterm connect [find_net $new]
  lappend ::changed_nets $old $new
}

global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# PLACEMENT
# Fill is taken out only around the new cells, and every other cell is locked
# while they are legalized, so that no cell of the start moves.
set window [expr {12 * [$block getDbUnitsPerMicron]}]
set fillers_removed 0
foreach cell $new_cells {
  set box [$cell getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isFiller] } {
      continue
    }
    set other [$inst getBBox]
    if { [$other xMax] > [$box xMin] - $window && [$other xMin] < [$box xMin] + $window &&
         [$other yMax] > [$box yMin] - $window && [$other yMin] < [$box yMin] + $window } {
      odb::dbInst_destroy $inst
      incr fillers_removed
    }
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 } {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach cell $new_cells {
  set box [$cell getBBox]
  puts "ECO placed [$cell getName] [[$cell getMaster] getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}

# ROUTING
# Only the nets whose pins changed are routed again.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set wire [[find_net $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

set violations [check_antennas]
if { $violations > 0 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# FILL
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
puts "ECO cells before $cells_before after [cell_count]; fill cells removed $fillers_removed;\
  nets rerouted [llength $changed_nets]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
