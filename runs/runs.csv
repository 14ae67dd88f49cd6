run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lane_route,bin_lane,cts,0.0,0.0,9.4,,,8547.9,uncommitted,"older netlist; no skew limit, tree skew 114 ps; hold margin 10 ps, 1,929 hold buffers"
lane_route,bin_lane,cts,0.0,0.0,8.8,,,8608.2,uncommitted,"older netlist; skew limit 30 ps, tree skew 12.6 ps; 3,186 hold buffers"
lane_route,bin_lane,route,0.0,0.0,9.9,0,,8701.7,uncommitted,"older netlist; routed repair at the 6 ps margin added 878 hold buffers"
lane_route,bin_lane,final,0.0,0.0,5.6,0,0,8659.0,uncommitted,"older netlist; input margin 15 ps; setup worst slack +11.5 ps; 75 s to GDS"
lane_route,bin_lane,final,0.0,0.0,9.0,0,0,8263.4,uncommitted,"current netlist; input margin 15 ps; setup worst slack +2.5 ps"
lane_route,bin_lane,final,0.0,0.0,8.3,0,0,8259.4,uncommitted,"current netlist; final settings, input margin 25 ps; setup worst slack +1.1 ps; 101 s to GDS"
top_routing,caribou_bin,place,-442.1,-89002.3,,,,,uncommitted,"older netlists; base floorplan"
top_routing,caribou_bin,place,-885.3,-861129.1,,,,,uncommitted,"older netlists; 4.32 um gap above the lanes and keep-out 2 um; the placer filled the gap with the strip's logic; rejected"
top_routing,caribou_bin,route,-142.3,-20205.4,8.6,0,6444,12171.5,uncommitted,"older netlists; base; slack at global route; 5.2% of the die over 100%"
top_routing,caribou_bin,route,-233.0,-25979.5,5.5,0,3895,12027.0,uncommitted,"older netlists; keep-out 2 um, lane inputs 15 ps; slack at global route; all at unmirrored SRAM pin edges"
top_routing,caribou_bin,route,,,,0,24,,uncommitted,"older netlists; and M5 blocked along the SRAM pin edges; 24 at rclk pins"
top_routing,caribou_bin,route,,,,0,24,,uncommitted,"older netlists; and the wide rule taken off the SRAM clock nets"
top_routing,caribou_bin,route,,,,0,959,,uncommitted,"older netlists; back-to-back gap 1.976 um without the M5 obstruction"
top_routing,caribou_bin,final,-115.6,-16790.1,6.0,0,0,11931.5,uncommitted,"older netlists; obstruction and 1.976 um gap, wide rule off the SRAM clock nets"
top_routing,caribou_bin,final,-180.6,-30273.0,5.5,0,0,12115.9,uncommitted,"older netlists; final settings, wide rule kept"
top_timing,caribou_bin,final,-162.8,-20783.5,3.3,0,0,11231.8,uncommitted,"current netlists; lane input margin 15 ps"
top_timing,caribou_bin,final,-178.7,-15855.9,2.2,0,0,11555.0,uncommitted,"current netlists; final settings; 79 failing registers and ports"
lane_s2,bin_lane,final,0.0,0.0,2.0,0,0,8442.5,aa95c49,"frozen RTL; M5 straps every 2.16 um; timing ECO stage; setup +3.7 ps SS; sign-off setup +7.2, hold +5.6 on the run before the ECO stage changed it"
top_s2_first,caribou_bin,final,0.0,0.0,3.5,0,0,12855.6,38a644d,frozen RTL; M6 pairs clear of the lane edges; setup +6.0 ps SS
top_s2_table,caribou_bin,final,-29.7,-106.1,3.8,0,0,12720.8,c369c14,lane with denser straps; u_table_b0 to the drain's output words
top_s2_refetch,caribou_bin,route,,,,0,294,,c369c14,refetch pins packed into 28 um over the SRAM row
top_s2_spread,caribou_bin,final,0.0,0.0,5.8,0,0,12668.4,c369c14,refetch pins spread over 175 um; timing ECO stage; setup +21.9 ps SS
top_s2_eco,caribou_bin,final,0.0,0.0,3.3,0,0,12969.6,aa95c49,ECO with scan_en free; setup +3.6 ps SS
top_s3_margins,caribou_bin,final,-31.3,-212.8,7.2,0,0,13530.1,uncommitted,"regions adopted; port buffers and row band; lane grids; hold repaired to 10 ps in every round; 97,729 cells"
top_s3_handshake,caribou_bin,final,0.0,0.0,8.0,0,0,13117.6,5d681e7,"handshake above lane 2; hold 5 ps, routed 8 ps; setup +15.5 ps SS; sign-off -12.5 ps at scan_in[39], SE slews, drop 6.5% and 18.1% at the SRAMs"
top_s3_budgets,caribou_bin,final,0.0,0.0,8.1,0,0,13449.0,0933e73,"SDC read after extraction; SRAM grids; M8 and M9 every 5.4 um; setup +4.2 ps SS; sign-off: slack met, 8 SE pins over the slew limit"
top_s3_pinedge,caribou_bin,route,,,,0,31,,uncommitted,"lane layout without its ECO round; SRAM grids with a 0.5 um halo; 23 shorts on M6 at the pin edges of queue10 and queue11"
lane_s3,bin_lane,final,0.0,0.0,0.6,0,0,8442.7,uncommitted,"ECO times from SPEF and repairs nothing; sign-off setup +1.9 ps SS, hold +5.6 ps FF, PASS"
top_s3_halo0,caribou_bin,route,,,,0,54,,uncommitted,"SRAM grids without halo: M7 end-of-line at the SRAMs' top edge"
top_s3_stall,caribou_bin,route,,,,0,85,,uncommitted,"SRAM halo at top and bottom only, SRAM M6 every 2.16 um: router stalled at the queue10 and queue11 pin channel, stopped"
top_s3_final,caribou_bin,final,0.0,0.0,8.0,0,0,13308.4,8e8af2d,"SRAM M6 every 4.32 um, grids out of the pin channels; ECO timed from SPEF, its rounds cleared 7 slew pins, no wire split; setup +0.5 ps SS; 94,267 cells"
lane_s4,bin_lane,final,0.0,0.0,0.6,0,0,8442.7,e47f263,"rebuilt with the shared script changes, which do nothing in the lane; figures as before; whole sign-off run PASS, setup +1.9 ps SS, hold +5.6 ps FF"
top_s4_a,caribou_bin,final,0.0,0.0,8.9,0,0,13092.3,uncommitted,"clock buffers in their regions (453), BUFx4 on lanes 0 and 3 clock pins, SRAM halo 0.7 um above, lane M6 every 1.08 um, ECO keeps scan_en free; route +22.1 ps; final +7.3 ps SS; sign-off slack and electrical pass, drop 1.009% / 0.869%, 152 V7.M7.EN.1 at the core's top edge"
top_s4_b,caribou_bin,final,-4.4,-4.4,9.2,0,0,13101.8,uncommitted,"M8 and M9 slivers dropped; route +7.3 ps, then a BUFx4 split on a bin writer wire took it to -4.4 ps"
top_s4_c,caribou_bin,final,0.0,0.0,9.2,0,0,13102.3,e47f263,"ECO and final rerun on top_s4_b's route with a BUFx12f split; +9.1 ps SS; 93,382 cells; sign-off slack -4.0 ps at u_lane3/scan_out[2] to the scan stage (flow +60.8), ir 1.274%"
top_s4_d,caribou_bin,final,0.0,0.0,8.1,0,0,12960.0,3a0c175,"a cell joins a region only through a neighbour in it; tree stage +7.3 ps, route -4.3 ps, final +8.0 ps SS; 91,461 cells; sign-off slack met, one slew pin at 449 ps behind a NOR4xp25"
top_s4_e,caribou_bin,6_3_eco,-53.4,,8.1,0,,,uncommitted,"three splits halfway on the same wire left the pin over; stopped in its repair"
top_s4_f,caribou_bin,final,0.0,0.0,8.1,0,0,12960.0,890e23a,"split within 15 um of a weak driver with a BUFx3, again only while the count falls; +8.0 ps SS; one pin still over by the flow's count"
top_s5_a,caribou_bin,final,0.0,0.0,8.1,0,0,12990.6,f3c1763,"M7 strap ends drawn 40 nm past the first cut (1,898 ends); a weak gate's split takes a BUFx3; +20.7 ps SS, 92,186 cells, no slew pin in the flow; sign-off: drc and electrical pass, core_clk port skew 50.7 ps"
top_s5_b,caribou_bin,6_1_global_route,0.0,0.0,6.5,0,,12628.5,uncommitted,"tree stage buffers five export steer registers 16 ps early on estimated wires; +12.4 ps SS at global route; stopped to add the same step on the routed design"
top_s5_c,caribou_bin,final,0.0,0.0,8.0,0,0,12695.9,6a6a990,"port registers balanced after the tree (5 BUFx2) and on the extracted routed design (2 BUFx2); +7.8 ps SS, hold +8.0 ps FF, 88,874 cells"
top_s6_a,caribou_bin,final,0.0,0.0,2.3,0,0,13222.6,uncommitted,"clock buffers lifted out of the SRAM pin channels; scan input repair margin 12 ps; +4.3 ps SS, 92,705 cells; not taken"
top_s6_b,caribou_bin,final,0.0,0.0,8.1,0,0,13224.1,uncommitted,"clock buffers spread over rails of their own in the pin channels (171); scan input margin 12 ps; +0.8 ps SS, 27 pins over the slew limit; sign-off ir alone: 0.880% VDD, 0.826% VSS"
top_s6_c,caribou_bin,final,0.0,0.0,8.2,0,0,13155.9,uncommitted,"spread clock buffers, no scan input margin; +14.7 ps SS at global route, +7.8 ps final; two NOR4xp25 wires across the SRAM row at 415 and 374 ps"
top_s6_d,caribou_bin,final,0.0,0.0,8.1,0,0,13159.3,uncommitted,"ECO only: split buffer beside the driver where the split point is over a macro; legalized 23 um away, still 430 ps"
top_s6_e,caribou_bin,final,0.0,0.0,8.1,0,0,13165.5,uncommitted,"ECO only: weak driver made twice as strong over a macro (two NOR4xp75); +7.5 ps SS, no slew pin; one wiring fault (a ring of M2)"
top_s6_f,caribou_bin,final,0.0,0.0,8.1,0,0,13165.5,30a0f07,"ECO only: nets with a wiring fault routed again; +7.5 ps SS, hold +8.1 ps FF, 92,241 cells, 0 violations, 0 wiring faults; sign-off: drop 0.88% VDD, hold -0.7 ps FF on 3 endpoints, slew 0.333 ns; not taken"
lane_s7_a,bin_lane,final,0.0,0.0,-1.0,0,0,8440.1,05339d7,"SRAM gate; ECO timed with the aim at port hold gave up on prim_ready into u_output.read_pointer; final extraction in OpenROAD: +2.4 ps SS, -1.0 ps FF"
lane_s7_b,bin_lane,final,0.0,0.0,4.1,0,0,,54f53dc,"ECO reads the SDC as sign-off does; one hold buffer; +2.9 ps SS, +4.1 ps FF; die 91.152 x 181.710 um failed the outline goal at sign-off (16,563 um2)"
lane_s7_c,bin_lane,final,0.0,0.0,2.1,0,0,8549.0,59f7c2d,"outline of RTL freeze kept; ECO ends on OpenROAD's extraction and buffered 5 SRAM data pins (+0.7 to +2.1 ps FF); +6.4 ps SS; 59,125 cells; sign-off PASS"
top_s7_a,caribou_bin,final,0.0,0.0,5.2,0,0,,05339d7,"SRAM gate, lane view of lane_s7_a; +14.9 ps SS at global route, +0.1 ps final on OpenROAD's extraction; 93,445 cells"
top_s7_b,caribou_bin,route,-52.2,,7.2,0,18,,409b4a7,"chains stitched by clock gate: -52.2 ps SS at global route (bin writer bank 0), repair found no rows for its cells; detailed route stopped with 18 violations, 14 shorts on M6; not taken"
top_s7_c,caribou_bin,final,0.0,0.0,2.6,0,0,13298.6,2cbb12f,"stitched by distance, lane view of lane_s7_c; +5.2 ps SS at global route, +3.4 ps final, +2.6 ps FF; one wiring loop on clknet_leaf_245_core_clk through an ICG clock pin"
top_s7_d,caribou_bin,final,0.0,0.0,2.6,0,0,13298.6,330686d,"ECO moved the ICG under the loop four sites west; 0 wiring faults; +3.4 ps SS, +2.6 ps FF, 94,684 cells, 74.7% utilization"
top_eco_a,caribou_bin,final,0.0,0.0,8.1,,0,13371.5,3b44665,"kit-update ECO on top_s7_d with the lane ECO of lane_s7_c, timed on the router's extraction; limit repair only where broken; lane 2 clocked later; +6.4 ps SS, +8.2 ps FF in the timing step; sign-off -4.6 ps SS at u_export_steer.header_count[31]"
top_eco_b,caribou_bin,7_2_repair,-0.4,-0.4,8.0,,,,uncommitted,"ECO timed on OpenROAD's extraction, margins 6 and 8 ps; lanes 1 and 2 clocked later, 12 registers after them; lane 0 refused for 17.2 ps of hold, ends at -0.4 ps"
top_eco_c,caribou_bin,final,0.0,0.0,3.1,,0,13358.0,c36c48f,"ECO on OpenROAD's extraction, margins 3 ps; lanes 0, 2 and 3 clocked later, 20 hold buffers; +3.5 ps SS, +2.6 ps FF in the timing step; sign-off +3.5 / +3.3 ps, min period -7.5 ps at the lanes' clock pins from the lane ECO"
lane_eco_s8,bin_lane,final,0.0,0.0,3.8,,0,9633.5,5e07f2e,"kit-update ECO on lane_s7_c: 3,809 banned instances replaced; next drive for weak cells from round 2, LVT registers, clock-delay buffers up to two deep; +3.4 ps SS, +3.8 ps FF in the timing step; whole sign-off PASS, +7.0 / +1.1 ps"
top_eco_s8a,caribou_bin,final,0.0,0.0,4.3,,0,13356.6,b098acf,"kit-update ECO on top_s7_d with the lane ECO of lane_eco_s8: 750 banned instances replaced; lanes 0, 2 and 3 clocked later; +3.9 ps SS, +4.3 ps FF in the timing step; sign-off failed clock slew at TT, 60.04 ps"
top_eco_s8,caribou_bin,final,0.0,0.0,3.1,,0,13356.5,df8eee5,"as top_eco_s8a, with two clock leaf buffers swapped to LVT for clock slew; +3.7 ps SS, +3.1 ps FF in the timing step"
lane_eco_s9,bin_lane,final,0.0,0.0,3.4,,0,9628.4,48856de,"kit-update ECO on lane_s7_c with every stage on OpenROAD's extraction and sign-off's timer settings; 3,809 banned instances replaced, 88 clock-delay buffers, SLVT 20.2%; +3.4 ps SS, +3.4 ps FF in the timing step; views with a 710.6 ps minimum period at SS"
top_eco_s9,caribou_bin,final,0.0,0.0,1.6,,0,13361.3,48856de,"kit-update ECO on top_s7_d with the lane ECO of lane_eco_s9: 750 banned instances replaced; lane 2 clocked later, two clock leaf buffers to LVT; +3.8 ps SS, +1.6 ps FF in the timing step"
top_s10_a,caribou_bin,final,0.0,0.0,4.8,0,0,13249.1,5340e42,"drain mend: group of 32 held open, empty groups returned without a request; +33.4 ps SS at global route, no overflow, +3.2 ps SS and +4.8 ps FF final; one wiring loop on clknet_leaf_84_core_clk left, the second attempt's move undone by the legalizer"
top_s10_b,caribou_bin,final,0.0,0.0,4.8,0,0,13249.1,4e388d3,"as top_s10_a, the loop's clock gate moved by wider steps: 0 wiring faults; sign-off failed slew, 0.428 ns at a bin writer port input behind a 225 um wire that the ECO stage split 15 um from its driver"
top_s10_c,caribou_bin,final,-2.6,-2.6,4.7,0,0,13248.9,394e353,"scripts of 394e353 without the Vt swap: long wires behind strong drivers split halfway, 0 pins over the slew limit; OpenROAD's extraction read -2.6 ps SS on bank 4's command_entry to port_entry, 540 um of wire; not taken"
top_s10_d,caribou_bin,final,0.0,0.0,4.7,0,0,13248.9,394e353,"as top_s10_c with 10 cells of the short paths swapped to a faster Vt on OpenROAD's extraction; +2.6 ps SS, +4.7 ps FF final, 93,627 cells, 74.7% utilization, 0 wiring faults"
top_eco_s10,caribou_bin,final,0.0,0.0,3.5,,0,13297.5,b5dd010,"kit-update ECO on top_s10_e with the lane ECO of lane_eco_s9: 631 banned instances replaced; no lane clocked later; clkbuf_leaf_226_core_clk to LVT and the gated leaf of record FIFO 2, at SLVT from the layout, to BUFx12f and then BUFx16f for clock slew; +5.7 ps SS, +3.5 ps FF in the timing step"
top_s10_e,caribou_bin,final,0.0,0.0,4.7,0,0,13248.9,bb71d7a,"as top_s10_d with the ECO stage's clock-slew step: clkbuf_leaf_102_core_clk to LVT and the gated leaf clkbuf_leaf_2__020188_ to SLVT for sinks over 66 ps at SS (sign-off had read 62.9 ps at TT); +2.6 ps SS, +4.7 ps FF final, 0 wiring faults"
top_s11_a,caribou_bin,route,,,,0,3,,645bcb6,"drain that takes a lane's later records past its waiting empty groups; +20.4 ps SS at global route, no overflow; detailed route left 3 end-of-line violations on M2 at u_bin_writer.gen_bank[8] write-pointer flop q[6] at the east edge; stopped"
top_s11_b,caribou_bin,route,0.0,0.0,8.8,0,0,12803.7,aff355d,"as top_s11_a with the route stage moving the cells that router violations name: one flop moved, 9 nets routed again, 0 violations; +23.3 ps SS, +8.8 ps FF at route; the ECO stage's split left 13 scan-enable pins of record FIFO 2 over the slew limit behind a BUFx3 about 130 um away; stopped in the ECO stage"
top_s11_c,caribou_bin,final,0.0,0.0,7.0,0,0,12805.3,917c34b,"as top_s11_b with a net whose driver and loads are over the slew limit split along its wire: 0 pins over after one split round; no clock driver over 62 ps at SS; +28.3 ps SS, +7.0 ps FF final, 89,744 cells, 74.3% utilization, 0 wiring faults"
top_eco_s11_a,caribou_bin,repair,-390.5,,2.5,,,,917c34b,"kit-update ECO on top_s11_c: 652 banned instances replaced, +17.7 ps SS after the swap; one load over its slew limit on sign-off's extraction called repair_design, which buffered 1,260 nets by its own estimate (-1,266 ps) and the rounds ended at -390.5 ps; stopped"
top_eco_s11,caribou_bin,final,0.0,0.0,6.9,,0,12852.7,2bde9f1,"kit-update ECO on top_s11_c with the lane ECO of lane_eco_s9: 652 banned instances replaced; the one load over its slew limit, a BUFx12f input at the end of a 200 um repeater wire (336.6 ps at SS), split halfway; no clock driver over 62 ps at SS, no lane clocked later, SLVT 7.1%; +17.7 ps SS, +6.9 ps FF in the timing step"
top_s13_a,caribou_bin,scan_stitch,,,,,,,c6cad5d,"make signoff from a clean clone; order unit with a queue of 16 due counts of 6 bits a lane: 4,840 raster_clk flops, scan stitch stopped at chain 49 with 1,613 flops against 1,500; stopped"
top_s13,caribou_bin,final,0.0,0.0,2.2,0,0,13207.7,e92acb3,"make signoff from a clean clone; drain whose order unit keeps each lane's taken groups as a one-bit list and takes empty records past a busy holder; 4,440 raster flops in three chains of 1,480; +5.6 ps SS at global route, no overflow; 0 router violations; +3.4 ps SS, +2.2 ps FF final, 93,764 cells, 74.7% utilization, 0 wiring faults; whole sign-off run failed clocks: clock slew 62.2 ps at TT and core_clk port skew 37.6 ps at SS, both at record FIFO 2's gated leaf"
top_eco_s13,caribou_bin,final,-2.4,-2.8,2.6,,0,13401.1,e92acb3,"kit-update ECO on top_s13 with the lane ECO of lane_eco_s9, by make signoff: 677 banned instances replaced; -8.2 ps SS before, -44.7 ps after the first repair round, -2.6 ps after the second, third changed nothing; ends at u_lane0/slot_valid from export_valid (-2.4 ps) and u_lane1/slot_valid (-0.4 ps) at SS; SLVT 6.0%; 0 router violations, 0 wiring faults"
top_s14,caribou_bin,final,0.0,0.0,2.6,0,0,13045.5,d198ab1,"main build; the RTL of e92acb3; every scan chain begins and ends on a flop of its clock's own tree (15 of 24 ends moved); +5.7 ps SS at global route, no overflow; 0 router violations; the routed ECO stage split 32 clock leaves of clock gates over 50 ps at SS; +7.7 ps SS, +2.6 ps FF final, 91,923 cells, 74.5% utilization, 0 wiring faults"
top_eco_s14,caribou_bin,final,0.0,0.0,3.2,,0,13091.8,d198ab1,"kit-update ECO on top_s14 with the lane ECO of lane_eco_s9 (same DEF), main build: 657 banned instances replaced; -13.3 ps SS at the first repair round, +4.1 ps SS and +3.2 ps FF after it; no clock driver over 62 ps at SS; SLVT 7.2%; 0 router violations, 0 wiring faults"
