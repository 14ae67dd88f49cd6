# Top kit-update ECO settings

# replacement cells
set kit_eco(sum_cells) {XOR2x1 XNOR2x1}
set kit_eco(carry_cells) {AND2x2 OR2x2 AOI21x1}

# legalization
set kit_eco(max_displacement) {20 4}
set kit_eco(free_reach) 2.0

# repair rounds
# On sign-off's extraction the rounds aim 3 ps past zero, as the lane's do
set kit_eco(setup_margin) 3
set kit_eco(hold_margin) 3
set kit_eco(rounds) 4
set kit_eco(move_round) 2
set kit_eco(area_per_period) 60
set kit_eco(vt_passes) 4
set kit_eco(slvt_share) 0.28
set kit_eco(skew_buffer) BUFx2_ASAP7_75t_R
set kit_eco(skew_room) 40

# Time every stage on sign-off's extraction, since the router's own read the top's first ECO
# 11 ps better than sign-off
set kit_eco(extraction) signoff

# Limits are repaired only where the extraction finds them broken, and a load over its slew limit
# gets a BUFx12f halfway along its wire, as the layout's ECO stage gives long wires
set kit_eco(limit_repair) broken
set kit_eco(split_buffer) BUFx12f_ASAP7_75t_R

# A lane whose inputs still miss setup gets a BUFx4 on its clock pin, as the tree stage gave lanes
# 0 and 3. On lane 0 that buffer takes 50 ps at SS and 31 ps at FF. The lane's outputs need 20 ps
# in hand at SS.
set kit_eco(block_clock) {bin_lane core_clk}
set kit_eco(block_buffer) BUFx4_ASAP7_75t_R
set kit_eco(block_delay) {50 31}
set kit_eco(block_room) 20

# Clock drivers whose sinks pass 62 ps of slew at SS go to a faster cell. Sign-off holds clock
# slew to 60 ps at TT, and a gated record FIFO leaf read 61.7 ps there under a bound of 66 ps.
set kit_eco(clock_slew) 62
