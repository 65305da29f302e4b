# Spare cells of release 1.4 connected by ECO 2 (cluster 016)
spare_016_nand2_0
spare_016_nand2_1
spare_016_ao22_0
spare_016_dff_0
spare_016_inv_0
spare_016_nand3_0
