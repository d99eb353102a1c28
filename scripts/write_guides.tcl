source flow/settings.tcl
read_db $build/route_global.odb
write_guides $::env(GUIDE_OUTPUT)
