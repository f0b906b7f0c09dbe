# Options of the layout tool's own for the routed repair, which the closing
# settings pass on

# The top's second routed pass, in scan shift mode (top_eco_shift.tcl),
# mends only the ends that miss the routed hold margin. Without
# -hold_missed_only the repair also padded every end near the margin: 1,251
# buffers and 577 resized cells, chosen in a mode whose setup is 10 ns, for
# two outputs that missed (axi_rresp[1] and axi_bresp[1] at +4.4 ps). With
# it, two buffers.
TOP_SHIFT_HOLD_ARGS = -hold_missed_only
