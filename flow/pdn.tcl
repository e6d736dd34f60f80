# ===========================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ===========================================================================

source flow/load.tcl
load_stage $build/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M1 and M2 rails follow the rows. M5 straps cross the SRAMs' M4 supply pins,
# M6 and M7 carry the block, and M8 and M9 carry the supply from the top,
# with the block's pins on M9.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 19.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 19.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing of V6 and the wire rules at
# V8, so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------
# The core's M5 straps run over the SRAMs and drop onto their M4 pins.

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
