source flow/settings.tcl
set_thread_count $threads
read_db $build/final.odb
source flow/libraries.tcl

# parasitics
# The kit has one set of extraction rules, so the slow and fast files hold the same extraction; the corners differ in
# their Liberty alone.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.slow.spef
file copy -force $build/final.slow.spef $build/final.fast.spef
