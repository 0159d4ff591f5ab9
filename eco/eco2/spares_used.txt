# Spare cells that ECO 2 rewires (eco/eco2/edit.tcl), for make eco2-spares
spare_group_04_and2_1
spare_group_04_inv_1
spare_group_04_inv_2
spare_group_04_nand2_1
spare_group_04_nand2_2
spare_group_05_buf_1
spare_group_18_and2_1
spare_group_18_inv_1
spare_group_18_inv_2
spare_group_18_nand2_1
spare_group_18_nand2_2
