# ---------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to M9 supply pins
# ---------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/2_2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# M8 and M9 carry power only and are the block's supply pins. M6 and M8 run
# the same way, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the V6 and V8 spacing rules of the deck,
# so these connections get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# M5 straps cross the macro's M4 supply pins and stay 1.7 um clear of its pin
# edge in either orientation.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 2.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_DIR)/2_3_pdn.odb
