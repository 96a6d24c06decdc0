# Picture of the placed or routed layout, for the documents
# PICTURE_DEF names the DEF, PICTURE the image.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires without the supply straps. The drawing is made large,
# because the viewer leaves out cells that are smaller than a pixel.
save_image -width 2000 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Misc/Labels false} \
    $::env(PICTURE)
