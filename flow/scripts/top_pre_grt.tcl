# Global route set-up of the top

# Leave hold to the repair on extracted wires after the detailed route. The
# clock tree's lower nets come out up to 100 ps slower on global routes than
# on the placement estimate, by branch, so hold buffers placed now are sized
# for skews that the routed tree does not have. At this stage the repair
# also kept adding buffers to one endpoint that setup held within 3 ps.
set ::env(HOLD_SLACK_MARGIN) -1000
