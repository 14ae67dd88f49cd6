# Lane kit-update ECO settings

# A full adder or inverted majority becomes an XOR and an XNOR for the sum and an AND2, OR2 and
# AOI21 for the inverted carry. Cells within free_reach of a change may give way to it.
set kit_eco(sum_cells) {XOR2x1 XNOR2x1}
set kit_eco(carry_cells) {AND2x2 OR2x2 AOI21x1}
set kit_eco(max_displacement) {20 4}
set kit_eco(free_reach) 2.0
# Repair rounds aim 3 ps past zero. A register still late is clocked later through a BUFx2, at most
# two deep, where its own paths and the hold at its data pin have 40 ps in hand.
set kit_eco(setup_margin) 3
set kit_eco(hold_margin) 3
set kit_eco(rounds) 5
set kit_eco(move_round) 2

# The xp cells left on failing paths take their next drive from this round on. In the first round
# over a thousand of them grew at once, and the cells pushed aside cost more in wire than they gained.
set kit_eco(strengthen_round) 2
set kit_eco(area_per_period) 60
set kit_eco(vt_passes) 4
set kit_eco(slvt_share) 0.28
set kit_eco(skew_buffer) BUFx2_ASAP7_75t_R
set kit_eco(skew_room) 40
set kit_eco(skew_depth) 2

# Time every stage on sign-off's extraction. The router's own put about 10% more capacitance on the
# lane's wires than sign-off under the updated rules (74.2 against 67.1 pF), so the views it gave
# the top read hold into the lanes about 4 ps better than flat timing with sign-off's parasitics.
set kit_eco(extraction) signoff
