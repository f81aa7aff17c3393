# SCAN FLOPS
# Swap every flop for its scan twin here, ahead of the power grid, after which
# scan_replace crashes on IHP. The chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAIN_COUNT) -clock_mixing clock_mix
scan_replace

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Floorplan: %d instances with macros, %.0f um2, utilization %.2f%% after scan" \
  [llength [$block getInsts]] $cell_area [expr {100.0 * $cell_area / $core_area}]]
