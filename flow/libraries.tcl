set libs $platform/lib/NLDM

# two corners: setup at slow, hold at fast; the memories have one typical view for both
# A session that writes a timing view loads its own corner alone.
if {![info exists library_corners]} {
  set library_corners {slow SS fast FF}
}
define_corners {*}[dict keys $library_corners]
foreach {corner tag} $library_corners {
  foreach vt {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      set file [glob $libs/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib*]
      read_liberty -corner $corner $file
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $libs/$memory.lib
  }
}
set_dont_use $dont_use
