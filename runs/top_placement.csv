run,stage,wns_ps,tns_ps,hold_ps,cells,utilization_pct,note
top_baseline,4_3_place,-735.7,-304123.5,-1.0,71984,80.6,first placement: raster reset into the drain; bin writer loop across the queue row; record FIFO read mux
top_regions_lost,4_3_place,-543.6,-247140.2,7.3,76915,73.7,reset copies; registered operations; FIFO head registers; row flags decide alone; 437 x 262 um die; SRAM row on the south edge; writer fence emptied by the scan swap
top_regions_flops,4_3_place,-405.9,-179608.3,32.7,78272,73.8,writer fence refilled before global placement; flops only; its gates pushed to the fence edge
top_regions_logic,4_3_place,-335.8,-95939.6,33.0,78155,73.9,gates follow their flops into the fences; writer at the east end; drain over the queues
top_appender_boxes,4_3_place,-289.7,-27323.2,30.7,79748,74.1,appender boxes under the lanes; second write register by each queue SRAM; queues at the east end of the row
top_links,4_3_place,-274.5,-8372.8,30.3,78475,74.1,link flops between appenders and writer; 6 credits; writer hold shared; core flops held under 9 chains of 1500
top_strong_buffers,4_3_place,-338.3,-7213.3,,78260,74.2,BUFx2 barred from repair; functional worst -137.5 from -144.0; scan ports worse
top_rows_cut,4_3_place,-495.3,-55477.8,,80081,74.6,rows cut across the SRAM row; rejected: the band overfilled and paths spread
top_queues_middle,4_3_place,-275.4,-10929.1,,79769,74.4,queues back in the middle of the row; table writes from the east appenders had failed by 338 ps
top_fetch_late_select,4_3_place,-282.3,-7590.2,,80038,74.3,row flags pick between two prepared outcomes; reset control and header counts in the middle
top_final,4_3_place,-287.2,-7626.5,30.4,79835,74.3,control fence holds flops only; raster_clk +11.2 and crossings +203.6 met; core_clk functional worst -66.6; scan ports -287.2; lane handshake -189.7
top_ready_register,4_3_place,-117.3,-3035.2,,80624,74.4,export readiness registered; lane chains retimed at both ends; keep_count behind a shared inverter; chain 48 ends at the north edge
top_placed_repair,4_3_place,-30.4,-84.5,,80924,74.7,setup repair at placement; chain halves ordered by distance from the ports; raster_clk +66.4; crossings +217.3
top_flow_start,4_3_place,-64.8,-1840.4,-7.8,82672,74.7,flow at the start of the grid and budget work: legalization pushes gates of the bin writer's request loop out of the writer's box
top_regions_adopt,4_3_place,-28.8,-28.8,-7.8,82672,74.7,cells inside a box join its group before legalization; export_valid to lane 3 is the one path left
top_band_buffers,4_3_place,29.3,0.0,16.9,84291,73.5,row band above the lanes with a buffer on every port; die 441.072 x 264.600 um
top_handshake_mid,4_3_place,45.2,0.0,15.3,82613,73.6,export handshake pins and registers above lane 2
top_grid_budgets,4_3_place,47.6,0.0,15.5,82657,73.6,grids of their own over the lanes and SRAMs; M8 and M9 pairs every 5.4 um
top_slew_split,4_3_place,35.9,0.0,15.7,82654,73.6,same flow on the lane layout without its ECO round; raster_clk +93.2
top_s4,4_3_place,35.7,0.0,15.7,82655,73.5,synthesis rerun on the rebuilt lane views (48988 cells); a cell joins a region only through a neighbour in it (1094 joined, 849 not); raster_clk +94.1
