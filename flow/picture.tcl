# Layout picture from a stage's DEF in the open viewer, which runs headless with QT_QPA_PLATFORM=offscreen
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so they are left out
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
