# RVT views for the routed ECO and the stages after it
#
# The stages up to routing map and repair with LVT and SLVT alone (flow/platform.tcl). The routed ECO swaps
# cells on paths that miss hold to their RVT twins, which share the LVT cells' footprint and pins and are
# slower, so that no wire changes. It and every later reader of the database need the RVT views too.
#
# read_rvt_views: the RVT LEF, unless the database already holds it, and the RVT Liberty of each loaded corner
proc read_rvt_views {} {
  set lef_name asap7sc7p5t_28_R_1x_220121a
  if {[[ord::get_db] findLib $lef_name] eq "NULL"} {
    read_lef $::platform_dir/lef/$lef_name.lef
  }
  if {[[ord::get_db] findLib $lef_name] eq "NULL"} {
    error "read_rvt_views: the database has no library $lef_name after reading its LEF"
  }
  set corner_process {slow SS fast FF typical TT}
  set corners [expr {[info exists ::flow_corners] ? $::flow_corners : {slow}}]
  foreach corner $corners {
    set process [dict get $corner_process $corner]
    set corner_option [expr {[info exists ::flow_corners] ? [list -corner $corner] : {}}]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The platform holds two SIMPLE RVT libraries at FF: take the one of the LVT library's release, as the
      # sign-off does
      set lvt [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_*.lib*]
      if {[llength $lvt] != 1} {
        error "read_rvt_views: expected one $group LVT library at $process, found [llength $lvt]"
      }
      set file [string map [list _LVT_ _RVT_] [lindex $lvt 0]]
      if {![file exists $file]} {
        error "read_rvt_views: no RVT library $file"
      }
      read_liberty {*}$corner_option $file
    }
  }
}
