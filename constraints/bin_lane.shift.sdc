# Lane, scan shift

create_clock -name core_clk -period 5000 [get_ports core_clk]
source constraints/bin_lane.common.sdc

# Hold scan_en high, as in shift
set_case_analysis 1 [get_ports scan_en]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port
set inputs [get_ports {core_rst_n slot_valid slot_data[*] prim_ready scan_in[*]}]
set outputs [get_ports {slot_ready prim_valid prim_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs
