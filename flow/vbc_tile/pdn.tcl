# ==============================================================================
# pdn.tcl : tile power grid with M6 pins
# ==============================================================================
# M5 straps repeat every 2.7 um.  M6 straps repeat every 5.4 um, and over
# the middle third of the core, where both shifters sit, a second set lies
# halfway between.  With M5 also at 5.4 um outside that third, the drop at
# the virus power read 0.53% on VDD and 0.63% on VSS against the tile's
# 0.4%, worst at clock buffers near the east edge (tile-final-1).  The M6
# straps are the tile's power pins, and the top's M7 straps land on them.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core   [[ord::get_db_block] getCoreArea]
set height [ord::dbu_to_microns [$core dy]]
set pitch  5.4

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set m5_offset 0.300
set m6_offset 0.513
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch [expr { $pitch / 2 }] \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset

# ------------------------------------------------------------------------------
# Center straps
# ------------------------------------------------------------------------------

set rows  [expr { int(ceil($height / 3.0 / $pitch)) }]
set first [expr { $m6_offset + $pitch * (floor($height / 3.0 / $pitch) + 0.5) }]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
  -offset $first -number_of_straps $rows

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
