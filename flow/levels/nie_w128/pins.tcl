# Level nie_w128: pin plan
# The plan of level nie, on the same edges in the same order: north over the weight channel, south in the centre
# channel between the lanes' memories, west and east the pass-through bus straight across.
source flow/levels/nie/pins.tcl
