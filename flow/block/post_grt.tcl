# Hold after global routing, by threshold voltage swaps alone
source $::env(BLOCK_FLOW)/hold_eco.tcl
d2d_hold_eco_swaps $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)
