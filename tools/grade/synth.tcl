lassign $argv file_list sdc_file out_dir view
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}

set_thread_count 8

# slow corner, lvt first so that it sets the units, macros last
set vt_tags {L R SL}
set lib_dates {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach tag $vt_tags {
  set vt [dict get {L LVT R RVT SL SLVT} $tag]
  dict for {group date} $lib_dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# barred cells
# DFFHQx4 and the falling-edge flops have no scan twin of the same polarity, and asynchronous
# flops and latches none at all. The scan flops come in after the floorplan, and no clock
# gate is inferred beyond those the source places.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# major modules apart, for the cell count by module only
if {$view eq "modules"} {
  set_keep_hierarchy {sdfec_io sdfec_ctrl sdfec_shift sdfec_lane sdfec_syndrome sdfec_governor sdfec_chain sdfec_axi ram_post ram_edge ram_check}
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set stream [open $file_list]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {(#|//).*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $stream
read_rtl -top sdfec {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# placed clock gates stay, the always-open ones too
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high
report_results
if {$view eq "modules"} {
  report_cell_usage > $out_dir/module_usage.txt
} else {
  report_cell_usage -flat > $out_dir/cell_usage.txt
  report_checks -path_count 10 > $out_dir/checks.txt
  write_netlist $out_dir/sdfec.v
}
