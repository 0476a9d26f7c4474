source $::env(SCRIPTS_DIR)/load.tcl

# A mode other than the layout's own gives a second timing view alone, from
# that mode's constraints and the SPEF that its corner's first session wrote.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set suffix [expr {$mode eq "" ? "" : "_$mode"}]

# The views are written without the input driving cells, which the timing
# model would otherwise fold into every arc from a port.
set views_sdc $::env(RESULTS_DIR)/views$suffix.sdc
exec python3 $::env(FLOW_DIR)/../scripts/inline_sdc --no-driving-cells --out $views_sdc \
  [expr {$mode eq "" ? $::env(LEVEL_SDC_FILE) : $::env(VIEW_SDC_FILE)}]

set stage $::env(ABSTRACT_SOURCE)
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
}
load_design $stage.odb views$suffix.sdc
set corner [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# ABSTRACT
# Written ahead of the extraction, which drops the router's patches.
if { $mode eq "" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# PARASITICS
# A routed level is extracted with the platform's rules, which are nominal.
# The slow and fast corners take 12% more and 12% less capacitance, as
# sign-off's corners do, by the capacitance unit of this corner's SPEF.
if { $stage eq "6_final" && $mode ne "" } {
  read_spef $spef
} elseif { $stage eq "6_final" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set file [open $spef]
  set text [read $file]
  close $file
  if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] } {
    error "$spef has no capacitance unit of 1 PF to scale"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)${suffix}_$corner.lib
