# Top, scan shift

create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name raster_clk -period 5000 [get_ports raster_clk]
source constraints/caribou_bin.common.sdc

# Hold scan_en high, as in shift
set_case_analysis 1 [get_ports scan_en]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [port_reference core_clk]
set raster [port_reference raster_clk]

# Every port, on the clock of its interface or chain
set core_inputs [get_ports [concat {export_valid export_data[*]} $scan(core,in)]]
set core_outputs [get_ports [concat export_ready $scan(core,out)]]
set raster_inputs [get_ports [concat refetch_ready $scan(raster,in)]]
set raster_outputs [get_ports [concat {refetch_valid refetch_data[*]} $scan(raster,out)]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$raster -max 2000 $raster_inputs
set_input_delay {*}$raster -min 0 $raster_inputs
set_output_delay {*}$raster -max 2000 $raster_outputs
set_output_delay {*}$raster -min 0 $raster_outputs
