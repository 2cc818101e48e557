# written by flow/spare_frozen.py from the spare stage's list of the partition. The sign-off counts the
# spare cells as netlist changes, their flops in the clock tree too, and the tie nets in nets_rerouted alone;
# it leaves fillers out, so the removed fillers are listed by the stage's own comparison instead
[frozen]
except = ["spare_g001_aoi22_1", "spare_g001_buf_1", "spare_g001_buf_2", "spare_g001_fa_1", "spare_g001_inv_1",
          "spare_g001_inv_2", "spare_g001_nand2_1", "spare_g001_nand2_2", "spare_g001_nor2_1", "spare_g001_nor2_2",
          "spare_g001_oai21_1", "spare_g001_or2_1", "spare_g001_sdfh_1", "spare_g001_sdfh_2", "spare_g001_tielo",
          "spare_g001_xor2_1", "spare_g002_aoi22_1", "spare_g002_buf_1", "spare_g002_buf_2", "spare_g002_fa_1",
          "spare_g002_inv_1", "spare_g002_inv_2", "spare_g002_nand2_1", "spare_g002_nand2_2", "spare_g002_nor2_1",
          "spare_g002_nor2_2", "spare_g002_oai21_1", "spare_g002_or2_1", "spare_g002_sdfh_1", "spare_g002_sdfh_2",
          "spare_g002_tielo", "spare_g002_xor2_1", "spare_g003_aoi22_1", "spare_g003_buf_1", "spare_g003_buf_2",
          "spare_g003_fa_1", "spare_g003_inv_1", "spare_g003_inv_2", "spare_g003_nand2_1", "spare_g003_nand2_2",
          "spare_g003_nor2_1", "spare_g003_nor2_2", "spare_g003_oai21_1", "spare_g003_or2_1", "spare_g003_sdfh_1",
          "spare_g003_sdfh_2", "spare_g003_tielo", "spare_g003_xor2_1", "spare_g004_aoi22_1", "spare_g004_buf_1",
          "spare_g004_buf_2", "spare_g004_fa_1", "spare_g004_inv_1", "spare_g004_inv_2", "spare_g004_nand2_1",
          "spare_g004_nand2_2", "spare_g004_nor2_1", "spare_g004_nor2_2", "spare_g004_oai21_1", "spare_g004_or2_1",
          "spare_g004_sdfh_1", "spare_g004_sdfh_2", "spare_g004_tielo", "spare_g004_xor2_1", "spare_g005_aoi22_1",
          "spare_g005_buf_1", "spare_g005_buf_2", "spare_g005_fa_1", "spare_g005_inv_1", "spare_g005_inv_2",
          "spare_g005_nand2_1", "spare_g005_nand2_2", "spare_g005_nor2_1", "spare_g005_nor2_2", "spare_g005_oai21_1",
          "spare_g005_or2_1", "spare_g005_sdfh_1", "spare_g005_sdfh_2", "spare_g005_tielo", "spare_g005_xor2_1",
          "spare_g006_aoi22_1", "spare_g006_buf_1", "spare_g006_buf_2", "spare_g006_fa_1", "spare_g006_inv_1",
          "spare_g006_inv_2", "spare_g006_nand2_1", "spare_g006_nand2_2", "spare_g006_nor2_1", "spare_g006_nor2_2",
          "spare_g006_oai21_1", "spare_g006_or2_1", "spare_g006_sdfh_1", "spare_g006_sdfh_2", "spare_g006_tielo",
          "spare_g006_xor2_1", "spare_g007_aoi22_1", "spare_g007_buf_1", "spare_g007_buf_2", "spare_g007_fa_1",
          "spare_g007_inv_1", "spare_g007_inv_2", "spare_g007_nand2_1", "spare_g007_nand2_2", "spare_g007_nor2_1",
          "spare_g007_nor2_2", "spare_g007_oai21_1", "spare_g007_or2_1", "spare_g007_sdfh_1", "spare_g007_sdfh_2",
          "spare_g007_tielo", "spare_g007_xor2_1", "spare_g008_aoi22_1", "spare_g008_buf_1", "spare_g008_buf_2",
          "spare_g008_fa_1", "spare_g008_inv_1", "spare_g008_inv_2", "spare_g008_nand2_1", "spare_g008_nand2_2",
          "spare_g008_nor2_1", "spare_g008_nor2_2", "spare_g008_oai21_1", "spare_g008_or2_1", "spare_g008_sdfh_1",
          "spare_g008_sdfh_2", "spare_g008_tielo", "spare_g008_xor2_1", "spare_g009_aoi22_1", "spare_g009_buf_1",
          "spare_g009_buf_2", "spare_g009_fa_1", "spare_g009_inv_1", "spare_g009_inv_2", "spare_g009_nand2_1",
          "spare_g009_nand2_2", "spare_g009_nor2_1", "spare_g009_nor2_2", "spare_g009_oai21_1", "spare_g009_or2_1",
          "spare_g009_sdfh_1", "spare_g009_sdfh_2", "spare_g009_tielo", "spare_g009_xor2_1", "spare_g010_aoi22_1",
          "spare_g010_buf_1", "spare_g010_buf_2", "spare_g010_fa_1", "spare_g010_inv_1", "spare_g010_inv_2",
          "spare_g010_nand2_1", "spare_g010_nand2_2", "spare_g010_nor2_1", "spare_g010_nor2_2", "spare_g010_oai21_1",
          "spare_g010_or2_1", "spare_g010_sdfh_1", "spare_g010_sdfh_2", "spare_g010_tielo", "spare_g010_xor2_1",
          "spare_g011_aoi22_1", "spare_g011_buf_1", "spare_g011_buf_2", "spare_g011_fa_1", "spare_g011_inv_1",
          "spare_g011_inv_2", "spare_g011_nand2_1", "spare_g011_nand2_2", "spare_g011_nor2_1", "spare_g011_nor2_2",
          "spare_g011_oai21_1", "spare_g011_or2_1", "spare_g011_sdfh_1", "spare_g011_sdfh_2", "spare_g011_tielo",
          "spare_g011_xor2_1", "spare_g012_aoi22_1", "spare_g012_buf_1", "spare_g012_buf_2", "spare_g012_fa_1",
          "spare_g012_inv_1", "spare_g012_inv_2", "spare_g012_nand2_1", "spare_g012_nand2_2", "spare_g012_nor2_1",
          "spare_g012_nor2_2", "spare_g012_oai21_1", "spare_g012_or2_1", "spare_g012_sdfh_1", "spare_g012_sdfh_2",
          "spare_g012_tielo", "spare_g012_xor2_1", "spare_g013_aoi22_1", "spare_g013_buf_1", "spare_g013_buf_2",
          "spare_g013_fa_1", "spare_g013_inv_1", "spare_g013_inv_2", "spare_g013_nand2_1", "spare_g013_nand2_2",
          "spare_g013_nor2_1", "spare_g013_nor2_2", "spare_g013_oai21_1", "spare_g013_or2_1", "spare_g013_sdfh_1",
          "spare_g013_sdfh_2", "spare_g013_tielo", "spare_g013_xor2_1"]
reason = "208 spare cells in 13 groups, 26 of them flops, placed on filler sites of the routed partition and tied low by one new net a group; no functional cell or net changes"

[[goal]]
figure = "cells_added"
max = 208

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

