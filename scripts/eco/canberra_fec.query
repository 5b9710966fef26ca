# Base names of the ALARM change

# Decode word address 10 beside the address register
address_0_n = register u_apb.access_address[0] QN
address_1_n = register u_apb.access_address[1] QN
address_2_n = register u_apb.access_address[2] QN
address_3_n = register u_apb.access_address[3] QN
address_4_n = register u_apb.access_address[4] QN
let address_5_n = register u_apb.access_address[5] QN
let address_6_n = register u_apb.access_address[6] QN
let address_7_n = register u_apb.access_address[7] QN
let address_8_n = register u_apb.access_address[8] QN
let address_9_n = register u_apb.access_address[9] QN
address_upper_zero = output @address_5_n @address_6_n @address_7_n @address_8_n @address_9_n

# Set SD on a shift at entry 7
entry_0_n = register u_monitor.norm_entry[0] QN
entry_1_n = register u_monitor.norm_entry[1] QN
entry_2_n = register u_monitor.norm_entry[2] QN
let start_n = register u_shift_control.cfg_start QN
let entry_start = reader @entry_0_n @start_n master=OR3*
start_n_at_entry = copy @start_n @entry_start

# Hold SD until a write of 1 to bit 0
let write_n = register u_apb.access_write QN
let executing_n = register u_regs.executing QN
let wdata_0_n = register u_apb.access_wdata[0] QN
let read_or_idle = output @write_n @executing_n master=OR2*
let write_executing = output @read_or_idle master=INV*
let wdata_0 = output @wdata_0_n master=INV*
write_bit_0 = output @write_executing @wdata_0 master=AND2*

# Clear SD in core reset
let reset_flag_next = register u_regs.core_reset_flag D
let reset_flag_inverter = driver @reset_flag_next
let reset_flag_next_n = pin @reset_flag_inverter A
let reset_flag_gate = driver @reset_flag_next_n
core_reset_n = pin @reset_flag_gate B2

# Read SD into access_rdata[0]
executing = output @executing_n master=INV*
executing_read = output @executing @write_n master=AND2*
rdata_0 = register u_regs.access_rdata[0]
let rdata_0_next = pin @rdata_0 D
rdata_0_inverter = driver @rdata_0_next
rdata_0_next_n = pin @rdata_0_inverter A

# Answer ALARM without an error
error = register u_regs.access_error
let error_next = pin @error D
error_gate = driver @error_next
error_a1 = pin @error_gate A1
error_a2 = pin @error_gate A2
error_b = pin @error_gate B

# Spares beside the register block
group_01 = spares g01
group_02 = spares g02
group_04 = spares g04
