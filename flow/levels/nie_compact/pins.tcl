# Level nie_compact: pin plan
# The plan of level nie, on the same edges in the same order: north over the weight channel, south in the gap between
# the lanes' memories at the south edge, west and east the pass-through bus straight across.
source flow/levels/nie/pins.tcl
