# ===================================================================
# image.tcl : layout picture from a DEF
# ===================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(FDC_SRAM_LEF)
read_def $::env(FDC_IMAGE_DEF)

save_image -width 2400 $::env(FDC_IMAGE)
