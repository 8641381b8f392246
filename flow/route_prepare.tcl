# Global route preparation

# Pad tie cells before each legalization, since their neighbours can break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give the router nearly every track. The band and the channel mouths need more
# than met1 to met4 hold, and each step of reserve raised the overflow: 0.45,
# 0.30, 0.15 and 0.15 gave 138,530, and 0.15, 0.10, 0.05 and 0.05 gave 39,008.
set_global_routing_layer_adjustment met1-met4 0.05
