# bf_part interface budgets

# The top takes 60% of the period at the partition boundary, and the
# partition's own port registers 40%.
set period [get_property [get_clocks clk] period]
set outside [expr {0.6 * $period}]

# Loads
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Samples
set samples [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay -max $outside {*}$reference $samples
set_input_delay -min 0.0 {*}$reference $samples

# Configuration bus
set configuration [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay -max $outside {*}$reference $configuration
set_input_delay -min 0.0 {*}$reference $configuration

# Compression broadcast and pixel issue
set broadcast [get_ports {cmp_start cmp_valid cmp_data[*] pix_start pix_valid}]
set_input_delay -max $outside {*}$reference $broadcast
set_input_delay -min 0.0 {*}$reference $broadcast

# Partial sums
set sums [get_ports {psum_valid psum_data[*]}]
set_output_delay -max $outside {*}$reference $sums
set_output_delay -min 0.0 {*}$reference $sums

# BIST bus
set bist_in [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_data bist_cmp bist_clr}]
set_input_delay -max $outside {*}$reference $bist_in
set_input_delay -min 0.0 {*}$reference $bist_in
set_output_delay -max $outside {*}$reference [get_ports {bist_fail[*]}]
set_output_delay -min 0.0 {*}$reference [get_ports {bist_fail[*]}]
