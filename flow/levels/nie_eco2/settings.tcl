# Level nie_eco2: release 2.0's layout, level nie, with a change made in the metal and via layers alone
source flow/levels/nie/settings.tcl

# hand-off views
set handoff_cell nie_eco2_top
