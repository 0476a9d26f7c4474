# PLL ANALOG SUPPLY
# Each supply is fed at its pad alone, and the PLL draws its own power, which
# its Liberty view does not give.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach liberty $::env(LAYOUT_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LAYOUT_DEF)

set_pdnsim_inst_power -inst $::env(PLL_INSTANCE) -power $::env(PLL_POWER)

set_pdnsim_net_voltage -net VDDA -voltage $::env(SUPPLY)
analyze_power_grid -net VDDA -vsrc $::env(VDDA_SOURCES) -voltage_file $::env(VDDA_VOLTAGES)

set_pdnsim_net_voltage -net VSSA -voltage 0
analyze_power_grid -net VSSA -vsrc $::env(VSSA_SOURCES) -voltage_file $::env(VSSA_VOLTAGES)
puts "RESULT done"
