# Top, functional mode

create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name raster_clk -period 833 [get_ports raster_clk]
source constraints/caribou_bin.common.sdc

# Hold scan_en low, as in operation
set_case_analysis 0 [get_ports scan_en]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [port_reference core_clk]
set raster [port_reference raster_clk]

# Export interface, on core_clk
set_input_delay {*}$core -max 290 [get_ports {export_valid export_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {export_valid export_data[*]}]
set_output_delay {*}$core -max 290 [get_ports export_ready]
set_output_delay {*}$core -min 0 [get_ports export_ready]

# Refetch interface, on raster_clk
set_input_delay {*}$raster -max 375 [get_ports refetch_ready]
set_input_delay {*}$raster -min 0 [get_ports refetch_ready]
set_output_delay {*}$raster -max 375 [get_ports {refetch_valid refetch_data[*]}]
set_output_delay {*}$raster -min 0 [get_ports {refetch_valid refetch_data[*]}]

# Scan chains at half the period of their clock
set_input_delay {*}$core -max 357 [get_ports $scan(core,in)]
set_input_delay {*}$core -min 0 [get_ports $scan(core,in)]
set_output_delay {*}$core -max 357 [get_ports $scan(core,out)]
set_output_delay {*}$core -min 0 [get_ports $scan(core,out)]
set_input_delay {*}$raster -max 417 [get_ports $scan(raster,in)]
set_input_delay {*}$raster -min 0 [get_ports $scan(raster,in)]
set_output_delay {*}$raster -max 417 [get_ports $scan(raster,out)]
set_output_delay {*}$raster -min 0 [get_ports $scan(raster,out)]
