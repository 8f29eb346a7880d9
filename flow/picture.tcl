set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $platform/lef/RM_IHPSG13_1P_*.lef $::env(BUILD_DIR)/fe_slice/fe_slice.lef] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(WIDTH) $::env(IMAGE)
