source flow/platform.tcl
set build $::env(FLOW_BUILD)

read_db $build/pins/sdfec.odb

# taps
# rows are cut one halo away from every macro, the same keep-out the macro script leaves
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# rails on M1 and M2, straps on M5, M6 and M7, the M7 straps are the block's supply pins
define_pdn_grid -name block -voltage_domains CORE -pins M7
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at 5.4 um puts a pair of straps over every posterior macro, so the macros no longer draw
# their current sideways through M6. M7 carries little signal wire, while M6 is the busiest layer.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grid
# M5 straps across every macro meet its horizontal M4 supply pins. The grid's halo stays
# inside the row keep-out, so the core straps still reach the rails of the rows beside it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} \
  -halo {0.5 0.5 0.5 0.5}
# a strap every 1.35 um keeps the current short on the thin M4 pins, where a two-port draws 12 mA
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build/pdn/sdfec.odb
write_def $build/pdn/sdfec.def
