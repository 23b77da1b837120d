# Typical-corner libraries, as the leakage step reads them

# Read each flavor's cell libraries at TT, then the macros' views
proc read_tt_libraries {flavors} {
  global platform macro_masters
  foreach {tag vt} $flavors {
    foreach file [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
      AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }
}
