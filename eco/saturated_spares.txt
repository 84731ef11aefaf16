# Spare cells that the saturation change uses, read by eco/saturated.tcl and flow/check_spares.py
# Output stage
spare_17_nand2
spare_17_aoi22
spare_17_nor2
spare_17_inv_0
spare_17_flop
# Control unit
spare_07_inv_0
spare_07_nand2
spare_07_nor2
spare_07_ao22
# Between them
spare_09_nand2
spare_11_buf_0
spare_11_buf_1
