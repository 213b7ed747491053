set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
set vt_tags {L R SL}

set_thread_count 8

# corners by Liberty process, slow and fast for repair unless the stage names others
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]

# the macros have a typical view only, which serves at every corner
set lib_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
dict for {corner process} $corners {
  foreach tag $vt_tags {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    dict for {group date} $lib_dates {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# cells kept out of layout repairs, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
