# =============================================================================
# placed_views.tcl : netlist and estimated parasitics of a placed level
# =============================================================================

# Placed databases carry no extracted parasitics, so the wires are estimated
# from placement. These views only exercise the scripts that read the final
# netlists, and their timing means nothing.

set odb       $::env(VIEW_ODB)
set out       $::env(VIEW_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
if {[info exists ::env(VIEW_MACRO_LIB)]} {
  read_liberty $::env(VIEW_MACRO_LIB)
}
read_db $odb

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------

file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/TT.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
