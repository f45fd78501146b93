set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Routing layers below the grid would hide the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Physical" visible true
gui::set_display_controls "Misc/Instances/Pads" visible true
gui::set_display_controls "Misc/Instances/Blocks" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
