spare_g09_inv_0
spare_g09_inv_1
spare_g01_sdfrtp_0
spare_g04_sdfrtp_0
spare_g01_nand2_0
spare_g01_nand2_1
spare_g01_inv_0
spare_g01_nand2_2
spare_g01_inv_1
spare_g01_inv_2
spare_g04_inv_0
spare_g01_nor2_0
spare_g01_nor2_1
spare_g01_inv_3
spare_g01_nor2_2
spare_g01_mux2_0
spare_g04_nand2_0
spare_g04_nand2_1
spare_g04_nand2_2
spare_g04_nor2_0
spare_g04_inv_1
spare_g04_nor2_1
spare_g04_inv_2
spare_g04_mux2_0
spare_g04_nor2_2
spare_g04_inv_3
spare_g04_tie
