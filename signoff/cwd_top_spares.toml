# written by flow/spare_frozen.py from the spare stage's list of the top. The sign-off counts the
# spare cells as netlist changes, their flops in the clock tree too, and the tie nets in nets_rerouted alone;
# it leaves fillers out, so the removed fillers are listed by the stage's own comparison instead
[frozen]
except = ["spare_g001_and2_1", "spare_g001_ao32_1", "spare_g001_aoi22_1", "spare_g001_buf_1", "spare_g001_buf_2",
          "spare_g001_inv_1", "spare_g001_inv_2", "spare_g001_nand2_1", "spare_g001_nand2_2", "spare_g001_nor2_1",
          "spare_g001_nor2_2", "spare_g001_oai21_1", "spare_g001_sdfh_1", "spare_g001_sdfh_2", "spare_g001_tielo",
          "spare_g001_xor2_1", "spare_g002_and2_1", "spare_g002_ao32_1", "spare_g002_aoi22_1", "spare_g002_buf_1",
          "spare_g002_buf_2", "spare_g002_inv_1", "spare_g002_inv_2", "spare_g002_nand2_1", "spare_g002_nand2_2",
          "spare_g002_nor2_1", "spare_g002_nor2_2", "spare_g002_oai21_1", "spare_g002_sdfh_1", "spare_g002_sdfh_2",
          "spare_g002_tielo", "spare_g002_xor2_1", "spare_g003_and2_1", "spare_g003_ao32_1", "spare_g003_aoi22_1",
          "spare_g003_buf_1", "spare_g003_buf_2", "spare_g003_inv_1", "spare_g003_inv_2", "spare_g003_nand2_1",
          "spare_g003_nand2_2", "spare_g003_nor2_1", "spare_g003_nor2_2", "spare_g003_oai21_1", "spare_g003_sdfh_1",
          "spare_g003_sdfh_2", "spare_g003_tielo", "spare_g003_xor2_1", "spare_g004_and2_1", "spare_g004_ao32_1",
          "spare_g004_aoi22_1", "spare_g004_buf_1", "spare_g004_buf_2", "spare_g004_inv_1", "spare_g004_inv_2",
          "spare_g004_nand2_1", "spare_g004_nand2_2", "spare_g004_nor2_1", "spare_g004_nor2_2", "spare_g004_oai21_1",
          "spare_g004_sdfh_1", "spare_g004_sdfh_2", "spare_g004_tielo", "spare_g004_xor2_1", "spare_g005_and2_1",
          "spare_g005_ao32_1", "spare_g005_aoi22_1", "spare_g005_buf_1", "spare_g005_buf_2", "spare_g005_inv_1",
          "spare_g005_inv_2", "spare_g005_nand2_1", "spare_g005_nand2_2", "spare_g005_nor2_1", "spare_g005_nor2_2",
          "spare_g005_oai21_1", "spare_g005_sdfh_1", "spare_g005_sdfh_2", "spare_g005_tielo", "spare_g005_xor2_1",
          "spare_g006_and2_1", "spare_g006_ao32_1", "spare_g006_aoi22_1", "spare_g006_buf_1", "spare_g006_buf_2",
          "spare_g006_inv_1", "spare_g006_inv_2", "spare_g006_nand2_1", "spare_g006_nand2_2", "spare_g006_nor2_1",
          "spare_g006_nor2_2", "spare_g006_oai21_1", "spare_g006_sdfh_1", "spare_g006_sdfh_2", "spare_g006_tielo",
          "spare_g006_xor2_1", "spare_g007_and2_1", "spare_g007_ao32_1", "spare_g007_aoi22_1", "spare_g007_buf_1",
          "spare_g007_buf_2", "spare_g007_inv_1", "spare_g007_inv_2", "spare_g007_nand2_1", "spare_g007_nand2_2",
          "spare_g007_nor2_1", "spare_g007_nor2_2", "spare_g007_oai21_1", "spare_g007_sdfh_1", "spare_g007_sdfh_2",
          "spare_g007_tielo", "spare_g007_xor2_1", "spare_g008_and2_1", "spare_g008_ao32_1", "spare_g008_aoi22_1",
          "spare_g008_buf_1", "spare_g008_buf_2", "spare_g008_inv_1", "spare_g008_inv_2", "spare_g008_nand2_1",
          "spare_g008_nand2_2", "spare_g008_nor2_1", "spare_g008_nor2_2", "spare_g008_oai21_1", "spare_g008_sdfh_1",
          "spare_g008_sdfh_2", "spare_g008_tielo", "spare_g008_xor2_1", "spare_g009_and2_1", "spare_g009_ao32_1",
          "spare_g009_aoi22_1", "spare_g009_buf_1", "spare_g009_buf_2", "spare_g009_inv_1", "spare_g009_inv_2",
          "spare_g009_nand2_1", "spare_g009_nand2_2", "spare_g009_nor2_1", "spare_g009_nor2_2", "spare_g009_oai21_1",
          "spare_g009_sdfh_1", "spare_g009_sdfh_2", "spare_g009_tielo", "spare_g009_xor2_1", "spare_g010_and2_1",
          "spare_g010_ao32_1", "spare_g010_aoi22_1", "spare_g010_buf_1", "spare_g010_buf_2", "spare_g010_inv_1",
          "spare_g010_inv_2", "spare_g010_nand2_1", "spare_g010_nand2_2", "spare_g010_nor2_1", "spare_g010_nor2_2",
          "spare_g010_oai21_1", "spare_g010_sdfh_1", "spare_g010_sdfh_2", "spare_g010_tielo", "spare_g010_xor2_1",
          "spare_g011_and2_1", "spare_g011_ao32_1", "spare_g011_aoi22_1", "spare_g011_buf_1", "spare_g011_buf_2",
          "spare_g011_inv_1", "spare_g011_inv_2", "spare_g011_nand2_1", "spare_g011_nand2_2", "spare_g011_nor2_1",
          "spare_g011_nor2_2", "spare_g011_oai21_1", "spare_g011_sdfh_1", "spare_g011_sdfh_2", "spare_g011_tielo",
          "spare_g011_xor2_1", "spare_g012_and2_1", "spare_g012_ao32_1", "spare_g012_aoi22_1", "spare_g012_buf_1",
          "spare_g012_buf_2", "spare_g012_inv_1", "spare_g012_inv_2", "spare_g012_nand2_1", "spare_g012_nand2_2",
          "spare_g012_nor2_1", "spare_g012_nor2_2", "spare_g012_oai21_1", "spare_g012_sdfh_1", "spare_g012_sdfh_2",
          "spare_g012_tielo", "spare_g012_xor2_1", "spare_g013_and2_1", "spare_g013_ao32_1", "spare_g013_aoi22_1",
          "spare_g013_buf_1", "spare_g013_buf_2", "spare_g013_inv_1", "spare_g013_inv_2", "spare_g013_nand2_1",
          "spare_g013_nand2_2", "spare_g013_nor2_1", "spare_g013_nor2_2", "spare_g013_oai21_1", "spare_g013_sdfh_1",
          "spare_g013_sdfh_2", "spare_g013_tielo", "spare_g013_xor2_1", "spare_g014_and2_1", "spare_g014_ao32_1",
          "spare_g014_aoi22_1", "spare_g014_buf_1", "spare_g014_buf_2", "spare_g014_inv_1", "spare_g014_inv_2",
          "spare_g014_nand2_1", "spare_g014_nand2_2", "spare_g014_nor2_1", "spare_g014_nor2_2", "spare_g014_oai21_1",
          "spare_g014_sdfh_1", "spare_g014_sdfh_2", "spare_g014_tielo", "spare_g014_xor2_1", "spare_g015_and2_1",
          "spare_g015_ao32_1", "spare_g015_aoi22_1", "spare_g015_buf_1", "spare_g015_buf_2", "spare_g015_inv_1",
          "spare_g015_inv_2", "spare_g015_nand2_1", "spare_g015_nand2_2", "spare_g015_nor2_1", "spare_g015_nor2_2",
          "spare_g015_oai21_1", "spare_g015_sdfh_1", "spare_g015_sdfh_2", "spare_g015_tielo", "spare_g015_xor2_1",
          "spare_g016_and2_1", "spare_g016_ao32_1", "spare_g016_aoi22_1", "spare_g016_buf_1", "spare_g016_buf_2",
          "spare_g016_inv_1", "spare_g016_inv_2", "spare_g016_nand2_1", "spare_g016_nand2_2", "spare_g016_nor2_1",
          "spare_g016_nor2_2", "spare_g016_oai21_1", "spare_g016_sdfh_1", "spare_g016_sdfh_2", "spare_g016_tielo",
          "spare_g016_xor2_1", "spare_g017_and2_1", "spare_g017_ao32_1", "spare_g017_aoi22_1", "spare_g017_buf_1",
          "spare_g017_buf_2", "spare_g017_inv_1", "spare_g017_inv_2", "spare_g017_nand2_1", "spare_g017_nand2_2",
          "spare_g017_nor2_1", "spare_g017_nor2_2", "spare_g017_oai21_1", "spare_g017_sdfh_1", "spare_g017_sdfh_2",
          "spare_g017_tielo", "spare_g017_xor2_1", "spare_g018_and2_1", "spare_g018_ao32_1", "spare_g018_aoi22_1",
          "spare_g018_buf_1", "spare_g018_buf_2", "spare_g018_inv_1", "spare_g018_inv_2", "spare_g018_nand2_1",
          "spare_g018_nand2_2", "spare_g018_nor2_1", "spare_g018_nor2_2", "spare_g018_oai21_1", "spare_g018_sdfh_1",
          "spare_g018_sdfh_2", "spare_g018_tielo", "spare_g018_xor2_1", "spare_g019_and2_1", "spare_g019_ao32_1",
          "spare_g019_aoi22_1", "spare_g019_buf_1", "spare_g019_buf_2", "spare_g019_inv_1", "spare_g019_inv_2",
          "spare_g019_nand2_1", "spare_g019_nand2_2", "spare_g019_nor2_1", "spare_g019_nor2_2", "spare_g019_oai21_1",
          "spare_g019_sdfh_1", "spare_g019_sdfh_2", "spare_g019_tielo", "spare_g019_xor2_1", "spare_g020_and2_1",
          "spare_g020_ao32_1", "spare_g020_aoi22_1", "spare_g020_buf_1", "spare_g020_buf_2", "spare_g020_inv_1",
          "spare_g020_inv_2", "spare_g020_nand2_1", "spare_g020_nand2_2", "spare_g020_nor2_1", "spare_g020_nor2_2",
          "spare_g020_oai21_1", "spare_g020_sdfh_1", "spare_g020_sdfh_2", "spare_g020_tielo", "spare_g020_xor2_1",
          "spare_g021_and2_1", "spare_g021_ao32_1", "spare_g021_aoi22_1", "spare_g021_buf_1", "spare_g021_buf_2",
          "spare_g021_inv_1", "spare_g021_inv_2", "spare_g021_nand2_1", "spare_g021_nand2_2", "spare_g021_nor2_1",
          "spare_g021_nor2_2", "spare_g021_oai21_1", "spare_g021_sdfh_1", "spare_g021_sdfh_2", "spare_g021_tielo",
          "spare_g021_xor2_1", "spare_g022_and2_1", "spare_g022_ao32_1", "spare_g022_aoi22_1", "spare_g022_buf_1",
          "spare_g022_buf_2", "spare_g022_inv_1", "spare_g022_inv_2", "spare_g022_nand2_1", "spare_g022_nand2_2",
          "spare_g022_nor2_1", "spare_g022_nor2_2", "spare_g022_oai21_1", "spare_g022_sdfh_1", "spare_g022_sdfh_2",
          "spare_g022_tielo", "spare_g022_xor2_1", "spare_g023_and2_1", "spare_g023_ao32_1", "spare_g023_aoi22_1",
          "spare_g023_buf_1", "spare_g023_buf_2", "spare_g023_inv_1", "spare_g023_inv_2", "spare_g023_nand2_1",
          "spare_g023_nand2_2", "spare_g023_nor2_1", "spare_g023_nor2_2", "spare_g023_oai21_1", "spare_g023_sdfh_1",
          "spare_g023_sdfh_2", "spare_g023_tielo", "spare_g023_xor2_1", "spare_g024_and2_1", "spare_g024_ao32_1",
          "spare_g024_aoi22_1", "spare_g024_buf_1", "spare_g024_buf_2", "spare_g024_inv_1", "spare_g024_inv_2",
          "spare_g024_nand2_1", "spare_g024_nand2_2", "spare_g024_nor2_1", "spare_g024_nor2_2", "spare_g024_oai21_1",
          "spare_g024_sdfh_1", "spare_g024_sdfh_2", "spare_g024_tielo", "spare_g024_xor2_1", "spare_g025_and2_1",
          "spare_g025_ao32_1", "spare_g025_aoi22_1", "spare_g025_buf_1", "spare_g025_buf_2", "spare_g025_inv_1",
          "spare_g025_inv_2", "spare_g025_nand2_1", "spare_g025_nand2_2", "spare_g025_nor2_1", "spare_g025_nor2_2",
          "spare_g025_oai21_1", "spare_g025_sdfh_1", "spare_g025_sdfh_2", "spare_g025_tielo", "spare_g025_xor2_1",
          "spare_g026_and2_1", "spare_g026_ao32_1", "spare_g026_aoi22_1", "spare_g026_buf_1", "spare_g026_buf_2",
          "spare_g026_inv_1", "spare_g026_inv_2", "spare_g026_nand2_1", "spare_g026_nand2_2", "spare_g026_nor2_1",
          "spare_g026_nor2_2", "spare_g026_oai21_1", "spare_g026_sdfh_1", "spare_g026_sdfh_2", "spare_g026_tielo",
          "spare_g026_xor2_1", "spare_g027_and2_1", "spare_g027_ao32_1", "spare_g027_aoi22_1", "spare_g027_buf_1",
          "spare_g027_buf_2", "spare_g027_inv_1", "spare_g027_inv_2", "spare_g027_nand2_1", "spare_g027_nand2_2",
          "spare_g027_nor2_1", "spare_g027_nor2_2", "spare_g027_oai21_1", "spare_g027_sdfh_1", "spare_g027_sdfh_2",
          "spare_g027_tielo", "spare_g027_xor2_1", "spare_g028_and2_1", "spare_g028_ao32_1", "spare_g028_aoi22_1",
          "spare_g028_buf_1", "spare_g028_buf_2", "spare_g028_inv_1", "spare_g028_inv_2", "spare_g028_nand2_1",
          "spare_g028_nand2_2", "spare_g028_nor2_1", "spare_g028_nor2_2", "spare_g028_oai21_1", "spare_g028_sdfh_1",
          "spare_g028_sdfh_2", "spare_g028_tielo", "spare_g028_xor2_1", "spare_g029_and2_1", "spare_g029_ao32_1",
          "spare_g029_aoi22_1", "spare_g029_buf_1", "spare_g029_buf_2", "spare_g029_inv_1", "spare_g029_inv_2",
          "spare_g029_nand2_1", "spare_g029_nand2_2", "spare_g029_nor2_1", "spare_g029_nor2_2", "spare_g029_oai21_1",
          "spare_g029_sdfh_1", "spare_g029_sdfh_2", "spare_g029_tielo", "spare_g029_xor2_1", "spare_g030_and2_1",
          "spare_g030_ao32_1", "spare_g030_aoi22_1", "spare_g030_buf_1", "spare_g030_buf_2", "spare_g030_inv_1",
          "spare_g030_inv_2", "spare_g030_nand2_1", "spare_g030_nand2_2", "spare_g030_nor2_1", "spare_g030_nor2_2",
          "spare_g030_oai21_1", "spare_g030_sdfh_1", "spare_g030_sdfh_2", "spare_g030_tielo", "spare_g030_xor2_1",
          "spare_g031_and2_1", "spare_g031_ao32_1", "spare_g031_aoi22_1", "spare_g031_buf_1", "spare_g031_buf_2",
          "spare_g031_inv_1", "spare_g031_inv_2", "spare_g031_nand2_1", "spare_g031_nand2_2", "spare_g031_nor2_1",
          "spare_g031_nor2_2", "spare_g031_oai21_1", "spare_g031_sdfh_1", "spare_g031_sdfh_2", "spare_g031_tielo",
          "spare_g031_xor2_1", "spare_g032_and2_1", "spare_g032_ao32_1", "spare_g032_aoi22_1", "spare_g032_buf_1",
          "spare_g032_buf_2", "spare_g032_inv_1", "spare_g032_inv_2", "spare_g032_nand2_1", "spare_g032_nand2_2",
          "spare_g032_nor2_1", "spare_g032_nor2_2", "spare_g032_oai21_1", "spare_g032_sdfh_1", "spare_g032_sdfh_2",
          "spare_g032_tielo", "spare_g032_xor2_1", "spare_g033_and2_1", "spare_g033_ao32_1", "spare_g033_aoi22_1",
          "spare_g033_buf_1", "spare_g033_buf_2", "spare_g033_inv_1", "spare_g033_inv_2", "spare_g033_nand2_1",
          "spare_g033_nand2_2", "spare_g033_nor2_1", "spare_g033_nor2_2", "spare_g033_oai21_1", "spare_g033_sdfh_1",
          "spare_g033_sdfh_2", "spare_g033_tielo", "spare_g033_xor2_1", "spare_g034_and2_1", "spare_g034_ao32_1",
          "spare_g034_aoi22_1", "spare_g034_buf_1", "spare_g034_buf_2", "spare_g034_inv_1", "spare_g034_inv_2",
          "spare_g034_nand2_1", "spare_g034_nand2_2", "spare_g034_nor2_1", "spare_g034_nor2_2", "spare_g034_oai21_1",
          "spare_g034_sdfh_1", "spare_g034_sdfh_2", "spare_g034_tielo", "spare_g034_xor2_1", "spare_g035_and2_1",
          "spare_g035_ao32_1", "spare_g035_aoi22_1", "spare_g035_buf_1", "spare_g035_buf_2", "spare_g035_inv_1",
          "spare_g035_inv_2", "spare_g035_nand2_1", "spare_g035_nand2_2", "spare_g035_nor2_1", "spare_g035_nor2_2",
          "spare_g035_oai21_1", "spare_g035_sdfh_1", "spare_g035_sdfh_2", "spare_g035_tielo", "spare_g035_xor2_1"]
reason = "560 spare cells in 35 groups, 70 of them flops, placed on filler sites of the routed top and tied low by one new net a group; no functional cell or net changes"

[[goal]]
figure = "cells_added"
max = 560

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
max = 35

