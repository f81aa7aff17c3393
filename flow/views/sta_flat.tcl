set views $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib sram_suffix
read_liberty $platform/lib/$cell_lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_${sram_suffix}.lib
}

# VIEWS, read as the chip reads them
read_verilog $views/suining_tpi.v
link_design suining_tpi
set spef $views/suining_tpi_$corner.spef
read_spef $spef
read_sdc $views/suining_tpi_$mode.sdc
set sta_recovery_removal_checks_enabled 1

# WORST PATHS
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "flat timing: no $side path in $mode at $corner" }
  puts [format "flat %s %s %s %.6f %s %s" $mode $corner $side [expr {[$path slack] * 1e9}] \
    [get_full_name [[$path path] pin]] [get_full_name [[[$path path] start_path] pin]]]
}
