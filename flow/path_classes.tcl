source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLASS_STAGE)
load_design $stage.odb $stage.sdc

set scene slow

# PARASITICS
# A routed stage reads the flow's extraction and an earlier one its placement
# estimate, unless CLASS_PARASITICS names placement, global_route, extraction
# (done again in this session) or spef (CLASS_SPEF, a corner and a file each).
# An extraction holds the rules' typical capacitance, which each corner reads
# scaled by the factor that the layer values give for it, as sign-off does.
proc read_corner_spefs { spef } {
  foreach corner $::env(CORNERS) {
    set scale 1.0
    if { [info exists ::extraction_capacitance_scale] && [dict exists $::extraction_capacitance_scale $corner] } {
      set scale [dict get $::extraction_capacitance_scale $corner]
    }
    set input [open $spef]
    set text [read $input]
    close $input
    if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit] } {
      error "$spef has no C_UNIT line"
    }
    regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
    set copy $::env(OBJECTS_DIR)/classes_${corner}.spef
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    read_spef -corner $corner $copy
    lappend ::corner_scales "$corner x$scale"
  }
}

set default_parasitics [expr {$stage eq "6_final" ? "final_spef" : "placement"}]
set parasitics_kind [expr {[info exists ::env(CLASS_PARASITICS)] && $::env(CLASS_PARASITICS) ne "" ?
  $::env(CLASS_PARASITICS) : $default_parasitics}]
proc load_parasitics { kind } {
  set ::corner_scales {}
  switch $kind {
    final_spef {
      read_corner_spefs $::env(RESULTS_DIR)/6_final.spef
      set ::parasitics "the flow's extraction ([join $::corner_scales {, }])"
    }
    extraction {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(OBJECTS_DIR)/classes_extraction.spef
      read_corner_spefs $::env(OBJECTS_DIR)/classes_extraction.spef
      set ::parasitics "extraction with [file tail $::env(RCX_RULES)] ([join $::corner_scales {, }])"
    }
    spef {
      foreach {corner spef} $::env(CLASS_SPEF) {
        read_spef -corner $corner $spef
      }
      set ::parasitics "the files of CLASS_SPEF"
    }
    global_route {
      if { [catch { estimate_parasitics -global_routing }] } {
        source $::env(FASTROUTE_TCL)
        global_route
        estimate_parasitics -global_routing
      }
      set ::parasitics "global route parasitics"
    }
    placement {
      estimate_parasitics -placement
      set ::parasitics "placement parasitics"
    }
    default {
      error "CLASS_PARASITICS $kind is none of placement, global_route, extraction, spef"
    }
  }
}

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so behind the tree the constraints are read again, on the
# chosen parasitics as sign-off reads them, and the parasitics after them,
# since a later set_load does not reach a net that is already reduced.
load_parasitics $parasitics_kind
if { $stage ne "3_place" } {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(LEVEL_SDC_FILE)]
  set_propagated_clock [all_clocks]
  load_parasitics $parasitics_kind
}

set layer_values [expr {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" ?
  [file tail $::env(LAYER_PARASITICS_FILE)] : "the platform's setRC.tcl"}]

# CLASSES
# Each class is a name and the options of report_checks that select its paths.
set macros [get_cells -quiet -filter "ref_name == $::env(SRAM_MASTER)" *]
proc macro_pins { names } {
  set found {}
  foreach name $names {
    foreach pin [get_pins -quiet -of_objects $::macros -filter "direction == input"] {
      if { [string match $name [get_property $pin lib_pin_name]] } {
        lappend found $pin
      }
    }
  }
  return $found
}
set address_enable [macro_pins {A_ADDR* A_MEN A_WEN A_REN}]
set enables [macro_pins {A_MEN A_WEN A_REN}]
set write_data [macro_pins {A_DIN* A_BM*}]
set gate_enables [get_pins -quiet */GATE]

if { $::env(DESIGN_NAME) eq "rhc_stripe" } {
  set classes [list \
    "bank SRAM read" [list -from $macros] \
    "SRAM address and enable" [list -to $address_enable] \
    "SRAM write data and mask" [list -to $write_data] \
    "forwarding into the cell values" [list -to [get_cells u_shot_unit.cell_value*]] \
    "deposit add into the bank history" [list -to [get_cells *u_bank.newer_data*]] \
    "shot unit access stage" [list -to [get_cells u_shot_unit.access_*]] \
    "partial sum, row products" [list -to [get_cells u_shot_unit.row_sum*]] \
    "partial sum, final" [list -to [get_cells u_shot_unit.sum_value*]] \
    "stencil lanes" [list -to [get_cells u_stencil.g_lane*]] \
    "stencil line buffers" [list -to [get_cells u_stencil.g_line*]] \
    "clock gate enables" [list -to $gate_enables] \
    "partition inputs" [list -from [get_ports {cmd_* step_* edge_* cfg_* rst_n}]] \
    "partition outputs" [list -to [all_outputs]] \
    "worst of all" {}]
} else {
  set stripes [get_cells u_stripe*]
  set classes [list \
    "shot buffer SRAM read" [list -from $macros] \
    "shot buffer SRAM address and enable" [list -to $address_enable] \
    "write pointer into SRAM enable" [list -from [get_cells -quiet u_shot_buffer.write_pointer*] -to $enables] \
    "read pointer into SRAM enable" [list -from [get_cells -quiet u_shot_buffer.read_pointer*] -to $enables] \
    "shot buffer SRAM write data and mask" [list -to $write_data] \
    "shot buffer registers" [list -to [get_cells u_shot_buffer.*]] \
    "dispatch" [list -to [get_cells u_dispatch.*]] \
    "stripe links" [list -to [get_cells u_link.*]] \
    "into the partitions" [list -to [get_pins -of_objects $stripes -filter "direction == input"]] \
    "partition cmd_ inputs" [list -to [get_pins -quiet u_stripe*/cmd_*]] \
    "partition edge_ inputs" [list -to [get_pins -quiet -filter "direction == input" u_stripe*/edge_*]] \
    "partition step_ and cfg_ inputs" [list -to [get_pins -quiet -filter "direction == input" {u_stripe*/step_* u_stripe*/cfg_*}]] \
    "from the partitions" [list -from $stripes] \
    "partition sum_ outputs" [list -through [get_pins -quiet u_stripe*/sum_*]] \
    "partition edge_ outputs" [list -through [get_pins -quiet -filter "direction == output" u_stripe*/edge_*]] \
    "partition step_ outputs" [list -through [get_pins -quiet -filter "direction == output" u_stripe*/step_*]] \
    "partial sum" [list -to [get_cells {u_dose_scale.g_partial* u_dose_scale.sum_q*}]] \
    "table and interpolation" [list -to [get_cells {u_dose_scale.temperature_* u_dose_scale.table_* u_dose_scale.interpolation_* u_dose_scale.factor_*}]] \
    "dose multiply" [list -to [get_cells u_dose_scale.dose_*]] \
    "word store" [list -to [get_cells {u_dose_scale.g_word* u_dose_scale.g_entry*}]] \
    "output queue" [list -to [get_cells u_out_queue.*]] \
    "word store into the output register" [list -from [get_cells u_dose_scale.*] -to [get_cells u_out_queue.shot_out_data*]] \
    "shot input, 3.3 ns in" [list -from [get_ports {shot_in_valid shot_in_data*}]] \
    "shot_in_ready, 3.3 ns out" [list -to [get_ports shot_in_ready]] \
    "corrected output, 2.9 ns out" [list -to [get_ports {shot_out_valid shot_out_data*}]] \
    "shot_out_ready, 2.9 ns in" [list -from [get_ports shot_out_ready]] \
    "register port inputs, 20 ns" [list -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]] \
    "register port outputs, 20 ns" [list -to [get_ports {reg_ack reg_rdata*}]] \
    "register port and registers" [list -to [get_cells {u_reg_port.* u_regs.*}]] \
    "scan inputs" [list -from [get_ports scan_in*]] \
    "scan outputs" [list -to [get_ports scan_out*]] \
    "core reset recovery" [list -from [get_cells -quiet u_pll_ctrl.u_core_reset_sync.second_stage*]] \
    "clock gate enables" [list -to $gate_enables] \
    "worst of all" {}]
}

# PATH SUMMARY
# Logic depth counts the cells between the start and the end. The launch is
# the arrival at the start's output (clock to output with the clock's own
# arrival), and the largest stages are cells with the wire in front of them.
proc point_cell { pin } {
  if { [catch { get_cells -quiet -of_objects $pin } cell] } {
    return ""
  }
  return $cell
}

# Late arrival of the rising clock at the clock pin of the path's start, or
# "port" for a path from a port.
proc start_clock_arrival { path_end } {
  set cell [point_cell [get_property $path_end startpoint]]
  if { $cell eq "" || [get_full_name $cell] eq "" } {
    return "port"
  }
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] in {CLK A_CLK} } {
      with_output_to_variable text [list report_arrival -scene $::scene -digits 3 $pin]
      if { [regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
        return $late
      }
    }
  }
  return "none"
}

proc path_summary { path_end } {
  set points [get_property $path_end points]
  set start_cell [point_cell [get_property [lindex $points 0] pin]]
  set depth 0
  set launch ""
  set stages {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [point_cell $pin]
    if { $previous eq "" || ($cell ne "" && $start_cell ne "" && [get_full_name $cell] eq [get_full_name $start_cell]) } {
      set previous $arrival
      set launch $arrival
      continue
    }
    if { $cell ne "" && [get_full_name $cell] ne "" && [get_property $pin direction] eq "output" } {
      incr depth
      lappend stages [list [expr {$arrival - $previous}] "[get_full_name $cell] ([get_property $cell ref_name])"]
      set previous $arrival
    }
  }
  set largest {}
  foreach item [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lappend largest [format "%.3f %s" {*}$item]
  }
  set clocks [format "%s/%.3f" [start_clock_arrival $path_end] [sta::time_sta_ui [$path_end target_clk_delay]]]
  return [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    $depth $clocks [format "%.3f" $launch] [join $largest "; "]]
}

proc has_empty_option { options } {
  foreach {flag value} $options {
    if { [llength $value] == 0 } {
      return 1
    }
  }
  return 0
}

# CLASS_FOLLOW names the summary of another run, whose path of each class,
# from its start to its end, is timed here in place of this run's worst.
set followed {}
if { [info exists ::env(CLASS_FOLLOW)] && $::env(CLASS_FOLLOW) ne "" } {
  set input [open $::env(CLASS_FOLLOW)]
  foreach line [split [read $input] "\n"] {
    set fields [lmap field [split [string map {" | " "\x1f"} $line] "\x1f"] { string trim $field }]
    if { [string match "#*" $line] || [llength $fields] < 4 || ![string is double -strict [lindex $fields 1]] } {
      continue
    }
    dict set followed [lindex $fields 0] [lrange $fields 2 3]
  }
  close $input
}

proc path_point { name } {
  set found [get_pins -quiet $name]
  if { [llength $found] == 0 } {
    set found [get_ports -quiet $name]
  }
  if { [llength $found] == 0 } {
    error "no pin or port $name"
  }
  return $found
}

proc report_classes { classes channel paths { delay max } { scene "" } } {
  if { $scene eq "" } {
    set scene $::scene
  }
  foreach {name options} $classes {
    if { [dict exists $::followed $name] } {
      lassign [dict get $::followed $name] start end
      set options [list -from [path_point $start] -to [path_point $end]]
    } elseif { [dict size $::followed] > 0 } {
      continue
    }
    if { [has_empty_option $options] } {
      puts $channel "$name | no such pins | | | | | |"
      continue
    }
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$options]
    if { [llength $ends] == 0 } {
      puts $channel "$name | no constrained path | | | | | |"
      continue
    }
    set worst [lindex $ends 0]
    lassign [path_summary $worst] start end depth clocks launch largest
    puts $channel [format "%s | %.3f | %s | %s | %d | %s | %s | %s" $name [get_property $worst slack] $start $end $depth $clocks $launch $largest]
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -group_path_count 1 \
      -fields {capacitance slew fanout} -digits 3 {*}$options]
    set report [open $paths a]
    puts $report "CLASS $name\n$text"
    close $report
  }
}

set label [expr {[info exists ::env(CLASS_LABEL)] && $::env(CLASS_LABEL) ne "" ? "_$::env(CLASS_LABEL)" : ""}]
set summary $::env(REPORTS_DIR)/${stage}_classes${label}.rpt
set paths $::env(REPORTS_DIR)/${stage}_classes${label}_paths.rpt
file delete $summary $paths
set channel [open $summary w]
puts $channel "# $::env(DESIGN_NAME) at $stage, scene $scene, $parasitics, layer values of $layer_values"
puts $channel "# class | slack ns | start | end | cells between | clock at start/end ns | launch ns | largest stages (ns)"
# The layout leaves scan_en free so that repair sees the shift paths, with a
# share of the core period outside. Its paths are listed first as the layout
# times them, and every class is then timed in functional mode, as sign-off's
# func mode times it.
report_classes [list "scan enable, layout constraints" [list -from [get_ports scan_en]]] $channel $paths
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_classes $classes $channel $paths

# HOLD
# The worst hold path of each class at the fast corner, in functional mode.
if { $::env(DESIGN_NAME) eq "rhc_stripe" } {
  set hold_classes [list \
    "hold, SRAM address and enable" [list -to $address_enable] \
    "hold, SRAM write data and mask" [list -to $write_data] \
    "hold, partition inputs" [list -from [get_ports {cmd_* step_* edge_* cfg_* rst_n}]] \
    "hold, partition outputs" [list -to [all_outputs]] \
    "hold at the fast corner" {}]
} else {
  set hold_classes [list "hold at the fast corner" {}]
}
report_classes $hold_classes $channel $paths min fast

# FORWARDED CLOCKS
# The lead of each forwarded clock over the mean arrival at the registers of
# its interface, rising edge, midway between early and late arrival, as the
# layout's clock tree step measures it, at the slow and the fast corner.
proc rising_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc interface_registers { inputs outputs } {
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set found {}
  foreach cell $cells {
    if { [get_full_name $cell] eq "" } {
      continue
    }
    if { [get_property $cell is_sequential] && ![get_property $cell is_macro] } {
      set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
      if { [llength $clock] == 1 && [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]] == 0 } {
        dict set found [get_full_name $cell] $clock
      }
    }
  }
  return [dict values $found]
}

if { $::env(DESIGN_NAME) eq "rhc_top" && $stage ne "3_place" } {
  foreach {port inputs outputs} [list \
    core_clk_out [get_ports shot_out_ready] [get_ports {shot_out_valid shot_out_data*}] \
    core_clk_out_in [get_ports {shot_in_valid shot_in_data*}] [get_ports shot_in_ready]] {
    set registers [interface_registers $inputs $outputs]
    foreach corner {slow fast} {
      set arrivals {}
      foreach pin $registers {
        set arrival [rising_arrival $pin $corner]
        if { $arrival ne "" } {
          lappend arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set at_port [rising_arrival [get_ports $port] $corner]
      puts $channel [format "lead of %s, %s | %.3f | port arrival %.3f | registers' mean %.3f | %d registers | | |" \
        $port $corner [expr {$mean - $at_port}] $at_port $mean [llength $arrivals]]
    }
  }
}
close $channel
puts [exec cat $summary]

# ENDPOINTS
# With CLASS_ENDPOINTS set, the worst setup slack of every endpoint at the slow
# corner and its worst hold slack at the fast one, in functional mode, for
# comparing two sources of parasitics.
if { [info exists ::env(CLASS_ENDPOINTS)] && $::env(CLASS_ENDPOINTS) ne "" } {
  foreach {delay corner file} [list max $scene endpoints min fast hold_endpoints] {
    set channel [open $::env(REPORTS_DIR)/${stage}_classes${label}_${file}.tsv w]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
      puts $channel [format "%s\t%.4f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    close $channel
  }
}
