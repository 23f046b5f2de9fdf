# Picture of a placed or routed layout: LAYOUT_DEF in, PICTURE out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and the upper grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 3.5 $::env(PICTURE)
