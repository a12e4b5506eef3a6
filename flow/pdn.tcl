source flow/load.tcl
read_db $build/floorplan/$design.odb
set_parasitics
set block [ord::get_db_block]

# TAPS
# Rows under the macros and their halos are cut, so the halos stay free of cells.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on M1 and M2, M5 straps at a pitch that puts a pair in every 14 um channel, and an M8 and M9
# mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_channel_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacked vias from M5 to M8 cross M6 and M7, whose cuts need 78 nm of pitch; M8 to M9 cuts need 114 nm.
# The stack's rows are capped at eight: uncapped, the M6 pad of every stack ran 1.536 um across M6's
# direction against the deck's 0.64 um (M6.W.2, with V7.M7.EN.1 beside it: run S3); capped, none did.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps over every macro column reach the macros' M4 supply pins and join the M8 mesh.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn/$design.odb
