# Gejiu-LLC bank, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]
# The resets bypass their synchronizers in test.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held asserted while the chains shift, as the shift
# simulation drives them. Every register on a chain resets synchronously, so
# the scan input passes its reset. The asynchronous resets (the synchronizers'
# own stages and the port registers that clear at once) hold their registers,
# which are on no chain, while test_mode selects the pin.
set_case_analysis 0 [get_ports {rst_core_n rst_reg_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The replacement memories have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every port takes 4 ns from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# clk_reg ports: register port, chain 19 and its reset
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19] rst_reg_n}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[19]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# clk_core ports: every other port but the clocks and the mode pins
set skipped {clk_core clk_reg scan_enable test_mode}
foreach port [concat $reg_inputs $reg_outputs] {
  lappend skipped [get_full_name $port]
}
set core_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port crossing
# None in shift. With both resets held, the core half of the handshake is in
# reset through the pin, so no register of clk_core takes anything from
# clk_reg, and the clk_reg registers take their reset value, so nothing
# returns either.
