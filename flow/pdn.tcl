# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SIZING
# At about 100 mW (32,000 cells and ten SRAMs at 120 MHz) each rail carries
# 85 mA, and 3% of 1.2 V leaves 36 mV. Take 50 mA over the 2.2 mm2 of logic at
# three times the mean density: 70 nA/um2, or 0.26 uA for each um of a Metal1
# rail, which serves one row. A 0.44 um rail (0.31 ohm/um) between straps of
# its net 100 um apart drops i*r*L^2/8 = 0.1 mV, and a via stack two cuts wide
# (about 42 ohm from Metal1 to TopMetal1) carrying 26 uA drops 1.1 mV.
# An SRAM draws a few mA through at least three Metal5 straps of each net,
# which reach a TopMetal1 strap within 50 um for well under 1 mV.
# Drop therefore leaves wide margins, and routing sets the sizes: two-cut stacks
# keep Metal2 to Metal4 open, and Metal5, the only signal layer over the macros,
# loses about 14% of its tracks.

# RAILS AND TOPMETAL1
# pdngen's channel repair expects the first strap layer above the rails to
# cross them, and Metal5 runs parallel. The rails and their stacks to TopMetal1
# are therefore built first, and the Metal5 mesh in a second pass below.
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 25.0 -starts_with POWER
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 2
pdngen
pdngen -reset

# METAL5 MESH
# Straps 2 um wide sit in the middle of a row, clear of the rail stacks, nine
# rows apart per net. That pitch also crosses every short VDD! pin of the
# SRAMs (38.8 um on the 1P macros) wherever a macro stands.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -pitch 34.02 -spacing 13.12 -offset 9.45 -starts_with POWER
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, and the
# mesh crosses them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# SPARE CELLS
# Out of reach of the repairs from here on. The global connection skips
# do-not-touch instances, so they are marked only now.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 914 "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
  $inst setDoNotTouch 1
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_*_lo [$net getName]]} { $net setDoNotTouch 1 }
}
