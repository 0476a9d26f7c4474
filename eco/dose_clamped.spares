# STATUS[4] DOSE_CLAMPED from spare cells

# CLAMP AT THE DOSE STAGE
# The clamp is the carry out of the dose product, bit 31 of the sum of its two
# halves. Synthesis merged it with the readout select, so the layout holds
# ~(clamp | readout), and a NOR2 with readout gives clamp & ~readout.
find clamp_or_readout_n 1 ^ ((((R("u_dose_scale.dose_high_14", 24) << 8) + R("u_dose_scale.dose_low_14", 24)) >> 31) | R("u_regs.readout", 1))
gate nor2 clamp_kept clamp_kept clamp_or_readout_n q:u_regs.readout
gate nand2 set set_n q:u_dose_scale.stage_valid[14] clamp_kept

# STATUS ADDRESS
gate nor2 address_high_0 address_high_0 q:u_reg_port.access_address[7] q:u_reg_port.access_address[6]
gate nor2 address_high_1 address_high_1 q:u_reg_port.access_address[5] q:u_reg_port.access_address[4]
gate nor2 address_high_2 address_high_2 q:u_reg_port.access_address[3] q:u_reg_port.access_address[2]
gate inv address_bit_0 address_bit_0_n q:u_reg_port.access_address[0]
gate nor2 address_low address_low q:u_reg_port.access_address[1] address_bit_0_n
gate nand2 address_upper address_upper_n address_high_0 address_high_1
gate nand2 address_lower address_lower_n address_high_2 address_low
gate nor2 status_address status_address address_upper_n address_lower_n

# CLEAR: A WRITE OF STATUS
gate nand2 write_strobe write_strobe_n q:u_reg_port.access_valid q:u_reg_port.access_write
gate inv write_strobe_inv write_strobe write_strobe_n
gate nand2 clear clear_n write_strobe status_address

# FLAG
gate nand2 hold hold_n dose_clamped clear_n
gate nand2 next next set_n hold_n
flop dose_clamped dose_clamped next pin:u_regs.readout/RESET_B

# READ DATA BIT 4
# The read path from the address decode has the least slack, so its two gates
# sit at the read data register.
gate nand2 read_select read_select_n q:u_reg_port.access_valid status_address
gate nor2 read_status read_status q:u_reg_port.access_write read_select_n
gate a21oi read_bit read_bit_n read_status dose_clamped d:u_regs.read_data[4] @u_regs.read_data[4]
gate inv read_bit_inv read_bit read_bit_n @u_regs.read_data[4]
drive u_regs.read_data[4] D read_bit
