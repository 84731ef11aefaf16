# Clean-up rounds of the change, one line each: nets that the round routes again on the routed block
# Every other net is held, and each round starts from the previous one. Each line lists the two nets of a corner
# spacing fault on M2 that sign-off found between a new wire and a held one after the round before it.

# After the first route (flow run 37)
_25059_ net1802 net1996 net2328

# After the first clean-up round (flow run 37)
_21991_
