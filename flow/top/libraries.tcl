# Standard cells of every allowed flavour, the counter macro and the
# partition view, for one corner alone or for several together.
proc read_top_libraries {corners} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    # The platform's own release of each group; a later SIMPLE FF release
    # also ships and would define its library twice.
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz \
        SEQ_*_220123.lib} {
        read_liberty {*}$option \
          $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $group]
      }
    }
    read_liberty {*}$option $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
    read_liberty {*}$option [file dirname $::env(PARTITION_LIB)]/dispatch_partition_$corner.lib
  }
}
