# Placement padding for the stages before detailed routing: every cell keeps
# PLACE_PADDING free sites to its right in global and detailed placement, so
# that free sites stay spread through the core for the clock tree, the
# repairs and the flight revision's hold buffers. Without it the legaliser
# packed the buffers that each repair adds into the gaps beside their
# drivers: 97.5% of a 40 x 20 um window below the next-pointer store was
# cells after timing repair (run r15, placement). The stages on the routed
# database place without padding, so that their few new cells take the free
# sites and no routed neighbour moves.
set_placement_padding -global -right $::env(PLACE_PADDING)
