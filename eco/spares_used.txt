spare_west_and2x2_0
spare_west_invx2_2
spare_west_nand2x1_1
spare_west_nand2x1_2
spare_west_nor2x1_0
spare_west_nor2x1_1
spare_west_nor2x1_2
spare_west_nor2x1_3
spare_west_nor2x1_4
spare_west_or2x2_0
spare_west_sdfhx1_0
