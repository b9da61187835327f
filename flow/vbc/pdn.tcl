# =============================================================================
# pdn.tcl : top power grid from rails to M9
# =============================================================================

proc outline_figure {name} {
  exec python3 $::env(VBC_FLOW_DIR)/outline.py $::env(VBC_TILE_LEF) $name
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The rails are joined straight to M7, with no M5 or M6 straps, so that M4
# and M6 stay free for the spine's horizontal wires.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 \
  -offset 2.16 -starts_with POWER -extend_to_boundary

# M8 and M9 carry power only, VDD and VSS alternating at the wide-metal
# spacing. The M9 offset puts straps of both nets under every bump column,
# so each 20 um pad covers several straps of its own net.
set pitch [outline_figure strap_pitch]
set width [outline_figure strap_width]
set spacing [expr {$pitch / 2 - $width}]

# Stripe offsets count from the core's corner.
set core [[ord::get_db_block] getCoreArea]
set m8_offset [expr {fmod([outline_figure m8_vdd_offset] - [ord::dbu_to_microns [$core yMin]] + $pitch, $pitch)}]
set m9_offset [expr {fmod([outline_figure m9_vdd_offset] - [ord::dbu_to_microns [$core xMin]] + $pitch, $pitch)}]
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
# The stacks' V6 arrays need a 78 nm cut pitch: the default 66 nm left the
# cuts 34 nm apart against the deck's 45 (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Default via arrays between wide straps break the deck's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tile grid
# -----------------------------------------------------------------------------

# The tiles' power pins are M6 straps over the whole tile, and the top's M7
# straps cross them.
define_pdn_grid -macro -cells vbc_tile -name tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
