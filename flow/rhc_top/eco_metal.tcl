source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

proc cell_count { } {
  set count 0
  foreach inst [$::block getInsts] {
    incr count
  }
  return $count
}

proc instance_places { } {
  set places {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    lappend places "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
  }
  return [lsort $places]
}

set places_before [instance_places]

# EDITS
# The edit file, written from the change and this layout, connects spare pins
# to the nets that the change needs. A spare input leaves its tie net, so that
# net is routed again too.
set changed_nets {}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "the layout has no net $name"
  }
  return $net
}

proc eco_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
  lappend ::changed_nets $name
}

set losing_nets {}

# Spare gates, their ties and tie nets are dont_touch, which the database
# holds against any edit; the hold is lifted for the edit and for routing,
# and put back after.
set touch_held {}

proc eco_release { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::touch_held $object
  }
}

proc eco_connect { instance pin name } {
  set inst [$::block findInst $instance]
  if { $inst eq "NULL" } {
    error "the layout has no instance $instance"
  }
  eco_release $inst
  set net [find_net $name]
  eco_release $net
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    eco_release $old
    lappend ::changed_nets [$old getName]
    lappend ::losing_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets [$net getName]
}

global_route -start_incremental
source $::env(ECO_EDITS)
set changed_nets [lsort -unique $changed_nets]

# ROUTING
# Only the changed nets are routed. Every other signal net is made special and
# dont_touch for the route, so the router neither moves its wires nor routes
# it again, and is put back after. A net that gains a load keeps its wires and
# gets a branch. The global route of the changed nets is held to the change's
# layers, and the detailed route keeps them to those guides: a top routing
# layer would route anew every changed net that has wire above it.
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact -sorted $changed_nets [$net getName]] >= 0 } {
    continue
  }
  lappend held $net [$net isDoNotTouch]
  $net setDoNotTouch 1
  $net setSpecial
}
foreach name [lsort -unique $losing_nets] {
  set wire [[find_net $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set router_options {}
if { [info exists ::env(ECO_FIRST_NETS_OPTION)] && $::env(ECO_FIRST_NETS_OPTION) ne "" } {
  lappend router_options $::env(ECO_FIRST_NETS_OPTION) $changed_nets
}
if { [info exists ::env(ECO_DETAILED_ROUTE_TOOL_ARGS)] } {
  lappend router_options {*}$::env(ECO_DETAILED_ROUTE_TOOL_ARGS)
}
detailed_route {*}$router_options -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
foreach {net touch} $held {
  $net clearSpecial
  $net setDoNotTouch $touch
}
foreach object $touch_held {
  $object setDoNotTouch 1
}

# RESULT
# A metal-only change keeps every cell, fill too, where it was.
if { [instance_places] ne $places_before } {
  utl::error FLW 9881 "the ECO moved, added or removed a cell"
}
set violations [check_antennas]
puts "ECO cells [cell_count], unchanged; nets routed again [llength $changed_nets]; antenna violations $violations"
set names [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $names [join $changed_nets "\n"]
close $names
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
