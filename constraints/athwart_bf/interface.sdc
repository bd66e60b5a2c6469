# athwart_bf interface budgets

# Loads
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]
set tap_reference [at_mean_arrival tck]
set apb_outside [expr {0.45 * [get_property [get_clocks pclk] period]}]
set tap_outside [expr {0.45 * [get_property [get_clocks tck] period]}]

# Samples from the adjacent front end
set samples [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay -max 3.4 {*}$core_reference $samples
set_input_delay -min 0.0 {*}$core_reference $samples

# AXI4-Stream to the frame DMA across the die
set_input_delay -max 4.3 {*}$core_reference [get_ports axis_tready]
set_input_delay -min 0.0 {*}$core_reference [get_ports axis_tready]
set stream [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser}]
set_output_delay -max 4.3 {*}$core_reference $stream
set_output_delay -min 0.0 {*}$core_reference $stream

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay -max $apb_outside {*}$apb_reference $apb_in
set_input_delay -min 0.0 {*}$apb_reference $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay -max $apb_outside {*}$apb_reference $apb_out
set_output_delay -min 0.0 {*}$apb_reference $apb_out

# TAP, trst_n included: it acts on the first rising edge of tck
set tap_in [get_ports {tap_tms tap_tdi trst_n}]
set_input_delay -max $tap_outside {*}$tap_reference $tap_in
set_input_delay -min 0.0 {*}$tap_reference $tap_in
set tap_out [get_ports {tap_tdo tap_tdo_en}]
set_output_delay -max $tap_outside {*}$tap_reference $tap_out
set_output_delay -min 0.0 {*}$tap_reference $tap_out
