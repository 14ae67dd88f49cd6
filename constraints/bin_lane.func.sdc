# Lane, functional mode

create_clock -name core_clk -period 714 [get_ports core_clk]
source constraints/bin_lane.common.sdc

# Hold scan_en low, as in operation
set_case_analysis 0 [get_ports scan_en]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Export slot
set_input_delay {*}$outside -max 395 [get_ports {slot_valid slot_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slot_valid slot_data[*]}]
set_output_delay {*}$outside -max 395 [get_ports slot_ready]
set_output_delay {*}$outside -min 0 [get_ports slot_ready]

# Primitive beats to the top
set_output_delay {*}$outside -max 400 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports prim_ready]
set_input_delay {*}$outside -min 0 [get_ports prim_ready]

# Synchronous reset from the top
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan chains
set_input_delay {*}$outside -max 357 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 357 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
