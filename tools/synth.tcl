set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# LIBRARIES
# The standard cells come first, since they set the units, and macros last.
# The SRAM macros of the level come from the make include: a partition's bank
# macro, or the top's shot buffer macro.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
if {$level eq "rhc_top"} {
    read_liberty views/rhc_pll_slow.lib
}

# Without the technology LEF the wire estimate falls back on the library's
# wire load model, which more than doubles a block of this kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$sram.lef
}
if {$level eq "rhc_top"} {
    read_lef views/rhc_pll.lef
}

# Pads never serve as buffers, and the flow's own list stays barred. The
# scan clock gate is left free, since the clock gate wrapper instantiates it.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# DESIGN
# The design description's defines, such as a speed grade's PLL dividers
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $level -include rtl {*}$defines {*}$sources
if {$level eq "rhc_top"} {
    read_rtl -blackbox rhc_stripe
    set_reset_inputs {core_rst_n ref_rst_n}
} else {
    set_reset_inputs rst_n
}

# Registers keep their source names and polarity, and constant or equal ones
# stay, so that sign-off's RTL check can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# High effort builds each level several ways and keeps the smallest netlist
# that meets the clock: 3,900 um2 less in the partition and 1,600 um2 less in
# the top on release 1.5's RTL, for a few minutes of run time.
synthesize -effort high -stages $out/stages
write_netlist $out/$level.v

# REPORTS
report_cell_usage
report_design_area
report_wns
report_tns
report_estimate -path_count 4
report_checks -path_count 10 -format end
report_checks -path_count 3
