# ============================================================================
# pdn.tcl
# Power grid to M9 and wafer fabric tracks
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Wafer fabric tracks
# ----------------------------------------------------------------------------

# A third of the M7 tracks over the core belong to the wafer fabric, so 64 of
# every 192 tracks (4.096 um of each 12.288 um) are blocked in stripes from
# the core's west edge on. The M7 straps below sit in the free part.
set fabric_period  12.288
set fabric_width    4.096
set fabric_layer [$tech findLayer M7]

set stripe_x [$core xMin]
while {$stripe_x < [$core xMax]} {
  set stripe_end [expr {min($stripe_x + round($fabric_width * $dbu), [$core xMax])}]
  odb::dbObstruction_create $block $fabric_layer $stripe_x [$core yMin] $stripe_end [$core yMax]
  set stripe_x [expr {$stripe_x + round($fabric_period * $dbu)}]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 carries the block pins that the wafer's bumps land on.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4    -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4    -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.0   -pitch $fabric_period -offset 5.5
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8   -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 4.65  -pitch 12.5   -offset 2.0

# Vias above M6 need a wider cut pitch than pdngen's default, which breaks
# the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supplies are M4 rails under the core's M5 straps. The tiles block
# M1 to M5 and bring their supplies up as M5 straps, met by the M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name tile -macro -cells {dfc_tile} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M5 M6}
