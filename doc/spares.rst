.. ============================================================================
.. spares.rst  Zydeco-PSQ spare cells, generated
.. ============================================================================

========================
Zydeco-PSQ spare cells
========================

This table is generated from the final layout database by
scripts/spare_table.tcl (make spare-table-doc) and must not be edited by hand.

The 810 spare cells of the 81 groups and their 324 tie cells are listed below
with the kit's cell function, each placed at the lower-left corner of the
cell, in um from the lower-left corner of the die.

================  ===============================================  ==============  =====  ========  ========  ===========
Instance          Function                                         Cell            Group  X um      Y um      Orientation
================  ===============================================  ==============  =====  ========  ========  ===========
spare_00_inv_a    Y = !(A)                                         sg13g2_inv_2    00     2671.680  680.400   R0
spare_00_inv_b    Y = !(A)                                         sg13g2_inv_2    00     2673.600  680.400   R0
spare_00_nand2    Y = !(A & B)                                     sg13g2_nand2_2  00     2675.520  680.400   R0
spare_00_nor2     Y = !(A | B)                                     sg13g2_nor2_2   00     2678.400  680.400   R0
spare_00_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  00     2681.280  680.400   R0
spare_00_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  00     2685.120  680.400   R0
spare_00_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   00     2687.520  680.400   R0
spare_00_xor2     X = (A ^ B)                                      sg13g2_xor2_1   00     2667.360  676.620   MX
spare_00_buf      X = A                                            sg13g2_buf_4    00     2671.200  676.620   MX
spare_00_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  00     2675.040  676.620   MX
spare_00_tielo_0  L_LO = 0                                         sg13g2_tielo    00     2667.840  680.400   R0
spare_00_tielo_1  L_LO = 0                                         sg13g2_tielo    00     2669.760  680.400   R0
spare_00_tielo_2  L_LO = 0                                         sg13g2_tielo    00     2688.960  676.620   MX
spare_00_tiehi    L_HI = 1                                         sg13g2_tiehi    00     2690.880  676.620   MX
spare_01_inv_a    Y = !(A)                                         sg13g2_inv_2    01     2232.960  1636.740  MX
spare_01_inv_b    Y = !(A)                                         sg13g2_inv_2    01     2232.480  1632.960  R0
spare_01_nand2    Y = !(A & B)                                     sg13g2_nand2_2  01     2235.360  1640.520  R0
spare_01_nor2     Y = !(A | B)                                     sg13g2_nor2_2   01     2238.240  1644.300  MX
spare_01_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  01     2239.200  1640.520  R0
spare_01_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  01     2248.800  1636.740  MX
spare_01_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   01     2247.360  1640.520  R0
spare_01_xor2     X = (A ^ B)                                      sg13g2_xor2_1   01     2227.200  1640.520  R0
spare_01_buf      X = A                                            sg13g2_buf_4    01     2231.040  1640.520  R0
spare_01_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  01     2234.880  1636.740  MX
spare_01_tielo_0  L_LO = 0                                         sg13g2_tielo    01     2225.280  1640.520  R0
spare_01_tielo_1  L_LO = 0                                         sg13g2_tielo    01     2229.600  1644.300  MX
spare_01_tielo_2  L_LO = 0                                         sg13g2_tielo    01     2258.400  1636.740  MX
spare_01_tiehi    L_HI = 1                                         sg13g2_tiehi    01     2252.640  1640.520  R0
spare_02_inv_a    Y = !(A)                                         sg13g2_inv_2    02     2618.400  1640.520  R0
spare_02_inv_b    Y = !(A)                                         sg13g2_inv_2    02     2612.640  1629.180  MX
spare_02_nand2    Y = !(A & B)                                     sg13g2_nand2_2  02     2615.520  1640.520  R0
spare_02_nor2     Y = !(A | B)                                     sg13g2_nor2_2   02     2620.800  1636.740  MX
spare_02_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  02     2620.320  1640.520  R0
spare_02_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  02     2627.040  1632.960  R0
spare_02_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   02     2628.960  1644.300  MX
spare_02_xor2     X = (A ^ B)                                      sg13g2_xor2_1   02     2607.360  1640.520  R0
spare_02_buf      X = A                                            sg13g2_buf_4    02     2611.200  1640.520  R0
spare_02_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  02     2615.040  1644.300  MX
spare_02_tielo_0  L_LO = 0                                         sg13g2_tielo    02     2607.360  1644.300  MX
spare_02_tielo_1  L_LO = 0                                         sg13g2_tielo    02     2602.080  1640.520  R0
spare_02_tielo_2  L_LO = 0                                         sg13g2_tielo    02     2633.280  1621.620  MX
spare_02_tiehi    L_HI = 1                                         sg13g2_tiehi    02     2641.920  1636.740  MX
spare_03_inv_a    Y = !(A)                                         sg13g2_inv_2    03     551.520   2139.480  R0
spare_03_inv_b    Y = !(A)                                         sg13g2_inv_2    03     553.440   2139.480  R0
spare_03_nand2    Y = !(A & B)                                     sg13g2_nand2_2  03     555.360   2139.480  R0
spare_03_nor2     Y = !(A | B)                                     sg13g2_nor2_2   03     558.240   2139.480  R0
spare_03_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  03     561.120   2139.480  R0
spare_03_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  03     564.960   2139.480  R0
spare_03_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   03     567.360   2139.480  R0
spare_03_xor2     X = (A ^ B)                                      sg13g2_xor2_1   03     547.200   2135.700  MX
spare_03_buf      X = A                                            sg13g2_buf_4    03     551.040   2135.700  MX
spare_03_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  03     554.880   2135.700  MX
spare_03_tielo_0  L_LO = 0                                         sg13g2_tielo    03     547.680   2139.480  R0
spare_03_tielo_1  L_LO = 0                                         sg13g2_tielo    03     549.600   2139.480  R0
spare_03_tielo_2  L_LO = 0                                         sg13g2_tielo    03     568.800   2135.700  MX
spare_03_tiehi    L_HI = 1                                         sg13g2_tiehi    03     570.720   2135.700  MX
spare_04_inv_a    Y = !(A)                                         sg13g2_inv_2    04     931.680   2139.480  R0
spare_04_inv_b    Y = !(A)                                         sg13g2_inv_2    04     933.600   2139.480  R0
spare_04_nand2    Y = !(A & B)                                     sg13g2_nand2_2  04     935.520   2139.480  R0
spare_04_nor2     Y = !(A | B)                                     sg13g2_nor2_2   04     938.400   2139.480  R0
spare_04_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  04     941.280   2139.480  R0
spare_04_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  04     945.120   2139.480  R0
spare_04_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   04     947.520   2139.480  R0
spare_04_xor2     X = (A ^ B)                                      sg13g2_xor2_1   04     927.360   2135.700  MX
spare_04_buf      X = A                                            sg13g2_buf_4    04     931.200   2135.700  MX
spare_04_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  04     935.040   2135.700  MX
spare_04_tielo_0  L_LO = 0                                         sg13g2_tielo    04     927.840   2139.480  R0
spare_04_tielo_1  L_LO = 0                                         sg13g2_tielo    04     929.760   2139.480  R0
spare_04_tielo_2  L_LO = 0                                         sg13g2_tielo    04     948.960   2135.700  MX
spare_04_tiehi    L_HI = 1                                         sg13g2_tiehi    04     950.880   2135.700  MX
spare_05_inv_a    Y = !(A)                                         sg13g2_inv_2    05     1691.520  2139.480  R0
spare_05_inv_b    Y = !(A)                                         sg13g2_inv_2    05     1693.440  2139.480  R0
spare_05_nand2    Y = !(A & B)                                     sg13g2_nand2_2  05     1695.360  2139.480  R0
spare_05_nor2     Y = !(A | B)                                     sg13g2_nor2_2   05     1698.240  2139.480  R0
spare_05_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  05     1701.120  2139.480  R0
spare_05_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  05     1704.960  2139.480  R0
spare_05_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   05     1707.360  2139.480  R0
spare_05_xor2     X = (A ^ B)                                      sg13g2_xor2_1   05     1687.200  2135.700  MX
spare_05_buf      X = A                                            sg13g2_buf_4    05     1691.040  2135.700  MX
spare_05_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  05     1694.880  2135.700  MX
spare_05_tielo_0  L_LO = 0                                         sg13g2_tielo    05     1687.680  2139.480  R0
spare_05_tielo_1  L_LO = 0                                         sg13g2_tielo    05     1689.600  2139.480  R0
spare_05_tielo_2  L_LO = 0                                         sg13g2_tielo    05     1708.800  2135.700  MX
spare_05_tiehi    L_HI = 1                                         sg13g2_tiehi    05     1710.720  2135.700  MX
spare_06_inv_a    Y = !(A)                                         sg13g2_inv_2    06     731.520   2460.780  MX
spare_06_inv_b    Y = !(A)                                         sg13g2_inv_2    06     733.440   2460.780  MX
spare_06_nand2    Y = !(A & B)                                     sg13g2_nand2_2  06     735.360   2460.780  MX
spare_06_nor2     Y = !(A | B)                                     sg13g2_nor2_2   06     738.240   2460.780  MX
spare_06_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  06     741.120   2460.780  MX
spare_06_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  06     744.960   2460.780  MX
spare_06_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   06     747.360   2460.780  MX
spare_06_xor2     X = (A ^ B)                                      sg13g2_xor2_1   06     727.200   2457.000  R0
spare_06_buf      X = A                                            sg13g2_buf_4    06     731.040   2457.000  R0
spare_06_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  06     734.880   2457.000  R0
spare_06_tielo_0  L_LO = 0                                         sg13g2_tielo    06     727.680   2460.780  MX
spare_06_tielo_1  L_LO = 0                                         sg13g2_tielo    06     729.600   2460.780  MX
spare_06_tielo_2  L_LO = 0                                         sg13g2_tielo    06     748.800   2457.000  R0
spare_06_tiehi    L_HI = 1                                         sg13g2_tiehi    06     750.720   2457.000  R0
spare_07_inv_a    Y = !(A)                                         sg13g2_inv_2    07     1111.680  2460.780  MX
spare_07_inv_b    Y = !(A)                                         sg13g2_inv_2    07     1113.600  2460.780  MX
spare_07_nand2    Y = !(A & B)                                     sg13g2_nand2_2  07     1115.520  2460.780  MX
spare_07_nor2     Y = !(A | B)                                     sg13g2_nor2_2   07     1118.400  2460.780  MX
spare_07_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  07     1121.280  2460.780  MX
spare_07_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  07     1125.120  2460.780  MX
spare_07_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   07     1127.520  2460.780  MX
spare_07_xor2     X = (A ^ B)                                      sg13g2_xor2_1   07     1107.360  2457.000  R0
spare_07_buf      X = A                                            sg13g2_buf_4    07     1111.200  2457.000  R0
spare_07_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  07     1115.040  2457.000  R0
spare_07_tielo_0  L_LO = 0                                         sg13g2_tielo    07     1107.840  2460.780  MX
spare_07_tielo_1  L_LO = 0                                         sg13g2_tielo    07     1109.760  2460.780  MX
spare_07_tielo_2  L_LO = 0                                         sg13g2_tielo    07     1128.960  2457.000  R0
spare_07_tiehi    L_HI = 1                                         sg13g2_tiehi    07     1130.880  2457.000  R0
spare_08_inv_a    Y = !(A)                                         sg13g2_inv_2    08     1491.360  2460.780  MX
spare_08_inv_b    Y = !(A)                                         sg13g2_inv_2    08     1493.280  2460.780  MX
spare_08_nand2    Y = !(A & B)                                     sg13g2_nand2_2  08     1495.200  2460.780  MX
spare_08_nor2     Y = !(A | B)                                     sg13g2_nor2_2   08     1498.080  2460.780  MX
spare_08_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  08     1500.960  2460.780  MX
spare_08_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  08     1504.800  2460.780  MX
spare_08_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   08     1507.200  2460.780  MX
spare_08_xor2     X = (A ^ B)                                      sg13g2_xor2_1   08     1487.520  2457.000  R0
spare_08_buf      X = A                                            sg13g2_buf_4    08     1491.360  2457.000  R0
spare_08_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  08     1495.200  2457.000  R0
spare_08_tielo_0  L_LO = 0                                         sg13g2_tielo    08     1487.520  2460.780  MX
spare_08_tielo_1  L_LO = 0                                         sg13g2_tielo    08     1489.440  2460.780  MX
spare_08_tielo_2  L_LO = 0                                         sg13g2_tielo    08     1509.120  2457.000  R0
spare_08_tiehi    L_HI = 1                                         sg13g2_tiehi    08     1511.040  2457.000  R0
spare_09_inv_a    Y = !(A)                                         sg13g2_inv_2    09     1831.680  2600.640  R0
spare_09_inv_b    Y = !(A)                                         sg13g2_inv_2    09     1833.600  2600.640  R0
spare_09_nand2    Y = !(A & B)                                     sg13g2_nand2_2  09     1835.520  2600.640  R0
spare_09_nor2     Y = !(A | B)                                     sg13g2_nor2_2   09     1838.400  2600.640  R0
spare_09_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  09     1841.280  2600.640  R0
spare_09_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  09     1845.120  2600.640  R0
spare_09_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   09     1847.520  2600.640  R0
spare_09_xor2     X = (A ^ B)                                      sg13g2_xor2_1   09     1827.360  2596.860  MX
spare_09_buf      X = A                                            sg13g2_buf_4    09     1831.200  2596.860  MX
spare_09_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  09     1835.040  2596.860  MX
spare_09_tielo_0  L_LO = 0                                         sg13g2_tielo    09     1827.840  2600.640  R0
spare_09_tielo_1  L_LO = 0                                         sg13g2_tielo    09     1829.760  2600.640  R0
spare_09_tielo_2  L_LO = 0                                         sg13g2_tielo    09     1848.960  2596.860  MX
spare_09_tiehi    L_HI = 1                                         sg13g2_tiehi    09     1850.880  2596.860  MX
spare_10_inv_a    Y = !(A)                                         sg13g2_inv_2    10     531.360   2698.920  R0
spare_10_inv_b    Y = !(A)                                         sg13g2_inv_2    10     533.280   2698.920  R0
spare_10_nand2    Y = !(A & B)                                     sg13g2_nand2_2  10     535.200   2698.920  R0
spare_10_nor2     Y = !(A | B)                                     sg13g2_nor2_2   10     538.080   2698.920  R0
spare_10_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  10     540.960   2698.920  R0
spare_10_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  10     544.800   2698.920  R0
spare_10_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   10     547.200   2698.920  R0
spare_10_xor2     X = (A ^ B)                                      sg13g2_xor2_1   10     527.520   2695.140  MX
spare_10_buf      X = A                                            sg13g2_buf_4    10     531.360   2695.140  MX
spare_10_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  10     535.200   2695.140  MX
spare_10_tielo_0  L_LO = 0                                         sg13g2_tielo    10     527.520   2698.920  R0
spare_10_tielo_1  L_LO = 0                                         sg13g2_tielo    10     529.440   2698.920  R0
spare_10_tielo_2  L_LO = 0                                         sg13g2_tielo    10     549.120   2695.140  MX
spare_10_tiehi    L_HI = 1                                         sg13g2_tiehi    10     551.040   2695.140  MX
spare_11_inv_a    Y = !(A)                                         sg13g2_inv_2    11     1209.600  1186.920  R0
spare_11_inv_b    Y = !(A)                                         sg13g2_inv_2    11     1207.200  1186.920  R0
spare_11_nand2    Y = !(A & B)                                     sg13g2_nand2_2  11     1215.360  1186.920  R0
spare_11_nor2     Y = !(A | B)                                     sg13g2_nor2_2   11     1218.240  1186.920  R0
spare_11_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  11     1221.120  1171.800  R0
spare_11_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  11     1224.960  1171.800  R0
spare_11_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   11     1227.360  1183.140  MX
spare_11_xor2     X = (A ^ B)                                      sg13g2_xor2_1   11     1207.200  1175.580  MX
spare_11_buf      X = A                                            sg13g2_buf_4    11     1211.040  1175.580  MX
spare_11_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  11     1214.880  1175.580  MX
spare_11_tielo_0  L_LO = 0                                         sg13g2_tielo    11     1201.920  1183.140  MX
spare_11_tielo_1  L_LO = 0                                         sg13g2_tielo    11     1205.280  1179.360  R0
spare_11_tielo_2  L_LO = 0                                         sg13g2_tielo    11     1237.920  1175.580  MX
spare_11_tiehi    L_HI = 1                                         sg13g2_tiehi    11     1232.160  1175.580  MX
spare_12_inv_a    Y = !(A)                                         sg13g2_inv_2    12     911.520   2740.500  MX
spare_12_inv_b    Y = !(A)                                         sg13g2_inv_2    12     913.440   2740.500  MX
spare_12_nand2    Y = !(A & B)                                     sg13g2_nand2_2  12     915.360   2740.500  MX
spare_12_nor2     Y = !(A | B)                                     sg13g2_nor2_2   12     918.240   2740.500  MX
spare_12_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  12     921.120   2740.500  MX
spare_12_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  12     924.960   2740.500  MX
spare_12_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   12     927.360   2740.500  MX
spare_12_xor2     X = (A ^ B)                                      sg13g2_xor2_1   12     907.200   2736.720  R0
spare_12_buf      X = A                                            sg13g2_buf_4    12     911.040   2736.720  R0
spare_12_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  12     914.880   2736.720  R0
spare_12_tielo_0  L_LO = 0                                         sg13g2_tielo    12     907.680   2740.500  MX
spare_12_tielo_1  L_LO = 0                                         sg13g2_tielo    12     909.600   2740.500  MX
spare_12_tielo_2  L_LO = 0                                         sg13g2_tielo    12     928.800   2736.720  R0
spare_12_tiehi    L_HI = 1                                         sg13g2_tiehi    12     930.720   2736.720  R0
spare_13_inv_a    Y = !(A)                                         sg13g2_inv_2    13     1291.680  2740.500  MX
spare_13_inv_b    Y = !(A)                                         sg13g2_inv_2    13     1293.600  2740.500  MX
spare_13_nand2    Y = !(A & B)                                     sg13g2_nand2_2  13     1295.520  2740.500  MX
spare_13_nor2     Y = !(A | B)                                     sg13g2_nor2_2   13     1298.400  2740.500  MX
spare_13_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  13     1301.280  2740.500  MX
spare_13_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  13     1305.120  2740.500  MX
spare_13_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   13     1307.520  2740.500  MX
spare_13_xor2     X = (A ^ B)                                      sg13g2_xor2_1   13     1287.360  2736.720  R0
spare_13_buf      X = A                                            sg13g2_buf_4    13     1291.200  2736.720  R0
spare_13_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  13     1295.040  2736.720  R0
spare_13_tielo_0  L_LO = 0                                         sg13g2_tielo    13     1287.840  2740.500  MX
spare_13_tielo_1  L_LO = 0                                         sg13g2_tielo    13     1289.760  2740.500  MX
spare_13_tielo_2  L_LO = 0                                         sg13g2_tielo    13     1308.960  2736.720  R0
spare_13_tiehi    L_HI = 1                                         sg13g2_tiehi    13     1310.880  2736.720  R0
spare_14_inv_a    Y = !(A)                                         sg13g2_inv_2    14     551.520   1179.360  R0
spare_14_inv_b    Y = !(A)                                         sg13g2_inv_2    14     553.440   1179.360  R0
spare_14_nand2    Y = !(A & B)                                     sg13g2_nand2_2  14     555.360   1179.360  R0
spare_14_nor2     Y = !(A | B)                                     sg13g2_nor2_2   14     558.240   1179.360  R0
spare_14_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  14     561.120   1179.360  R0
spare_14_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  14     564.960   1179.360  R0
spare_14_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   14     567.360   1179.360  R0
spare_14_xor2     X = (A ^ B)                                      sg13g2_xor2_1   14     547.200   1175.580  MX
spare_14_buf      X = A                                            sg13g2_buf_4    14     551.040   1175.580  MX
spare_14_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  14     554.880   1175.580  MX
spare_14_tielo_0  L_LO = 0                                         sg13g2_tielo    14     547.680   1179.360  R0
spare_14_tielo_1  L_LO = 0                                         sg13g2_tielo    14     549.600   1179.360  R0
spare_14_tielo_2  L_LO = 0                                         sg13g2_tielo    14     568.800   1175.580  MX
spare_14_tiehi    L_HI = 1                                         sg13g2_tiehi    14     570.720   1175.580  MX
spare_15_inv_a    Y = !(A)                                         sg13g2_inv_2    15     1591.200  1171.800  R0
spare_15_inv_b    Y = !(A)                                         sg13g2_inv_2    15     1587.360  1183.140  MX
spare_15_nand2    Y = !(A & B)                                     sg13g2_nand2_2  15     1594.080  1183.140  MX
spare_15_nor2     Y = !(A | B)                                     sg13g2_nor2_2   15     1596.960  1183.140  MX
spare_15_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  15     1599.840  1183.140  MX
spare_15_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  15     1605.120  1186.920  R0
spare_15_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   15     1607.520  1183.140  MX
spare_15_xor2     X = (A ^ B)                                      sg13g2_xor2_1   15     1587.360  1171.800  R0
spare_15_buf      X = A                                            sg13g2_buf_4    15     1591.200  1175.580  MX
spare_15_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  15     1595.040  1168.020  MX
spare_15_tielo_0  L_LO = 0                                         sg13g2_tielo    15     1570.560  1175.580  MX
spare_15_tielo_1  L_LO = 0                                         sg13g2_tielo    15     1589.280  1175.580  MX
spare_15_tielo_2  L_LO = 0                                         sg13g2_tielo    15     1603.680  1156.680  R0
spare_15_tiehi    L_HI = 1                                         sg13g2_tiehi    15     1627.200  1171.800  R0
spare_16_inv_a    Y = !(A)                                         sg13g2_inv_2    16     1952.160  1175.580  MX
spare_16_inv_b    Y = !(A)                                         sg13g2_inv_2    16     1958.880  1175.580  MX
spare_16_nand2    Y = !(A & B)                                     sg13g2_nand2_2  16     1971.360  1183.140  MX
spare_16_nor2     Y = !(A | B)                                     sg13g2_nor2_2   16     1968.480  1183.140  MX
spare_16_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  16     1974.720  1179.360  R0
spare_16_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  16     1984.800  1168.020  MX
spare_16_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   16     1987.200  1183.140  MX
spare_16_xor2     X = (A ^ B)                                      sg13g2_xor2_1   16     1967.520  1175.580  MX
spare_16_buf      X = A                                            sg13g2_buf_4    16     1971.360  1175.580  MX
spare_16_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  16     1975.200  1175.580  MX
spare_16_tielo_0  L_LO = 0                                         sg13g2_tielo    16     1959.360  1164.240  R0
spare_16_tielo_1  L_LO = 0                                         sg13g2_tielo    16     1956.480  1179.360  R0
spare_16_tielo_2  L_LO = 0                                         sg13g2_tielo    16     1989.120  1168.020  MX
spare_16_tiehi    L_HI = 1                                         sg13g2_tiehi    16     1992.960  1171.800  R0
spare_17_inv_a    Y = !(A)                                         sg13g2_inv_2    17     2403.840  1878.660  MX
spare_17_inv_b    Y = !(A)                                         sg13g2_inv_2    17     2398.080  1878.660  MX
spare_17_nand2    Y = !(A & B)                                     sg13g2_nand2_2  17     2388.480  1901.340  MX
spare_17_nor2     Y = !(A | B)                                     sg13g2_nor2_2   17     2398.080  1890.000  R0
spare_17_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  17     2396.640  1901.340  MX
spare_17_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  17     2404.800  1893.780  MX
spare_17_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   17     2407.200  1893.780  MX
spare_17_xor2     X = (A ^ B)                                      sg13g2_xor2_1   17     2384.160  1897.560  R0
spare_17_buf      X = A                                            sg13g2_buf_4    17     2391.360  1901.340  MX
spare_17_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  17     2388.000  1897.560  R0
spare_17_tielo_0  L_LO = 0                                         sg13g2_tielo    17     2396.160  1878.660  MX
spare_17_tielo_1  L_LO = 0                                         sg13g2_tielo    17     2382.240  1878.660  MX
spare_17_tielo_2  L_LO = 0                                         sg13g2_tielo    17     2419.200  1874.880  R0
spare_17_tiehi    L_HI = 1                                         sg13g2_tiehi    17     2424.960  1874.880  R0
spare_18_inv_a    Y = !(A)                                         sg13g2_inv_2    18     2671.200  1183.140  MX
spare_18_inv_b    Y = !(A)                                         sg13g2_inv_2    18     2675.520  1171.800  R0
spare_18_nand2    Y = !(A & B)                                     sg13g2_nand2_2  18     2673.120  1183.140  MX
spare_18_nor2     Y = !(A | B)                                     sg13g2_nor2_2   18     2677.440  1186.920  R0
spare_18_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  18     2676.000  1183.140  MX
spare_18_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  18     2692.320  1186.920  R0
spare_18_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   18     2691.840  1183.140  MX
spare_18_xor2     X = (A ^ B)                                      sg13g2_xor2_1   18     2664.000  1179.360  R0
spare_18_buf      X = A                                            sg13g2_buf_4    18     2671.680  1171.800  R0
spare_18_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  18     2671.680  1175.580  MX
spare_18_tielo_0  L_LO = 0                                         sg13g2_tielo    18     2667.840  1183.140  MX
spare_18_tielo_1  L_LO = 0                                         sg13g2_tielo    18     2669.760  1175.580  MX
spare_18_tielo_2  L_LO = 0                                         sg13g2_tielo    18     2698.560  1168.020  MX
spare_18_tiehi    L_HI = 1                                         sg13g2_tiehi    18     2700.960  1171.800  R0
spare_19_inv_a    Y = !(A)                                         sg13g2_inv_2    19     869.760   1179.360  R0
spare_19_inv_b    Y = !(A)                                         sg13g2_inv_2    19     871.680   1179.360  R0
spare_19_nand2    Y = !(A & B)                                     sg13g2_nand2_2  19     875.520   1179.360  R0
spare_19_nor2     Y = !(A | B)                                     sg13g2_nor2_2   19     878.400   1179.360  R0
spare_19_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  19     881.280   1179.360  R0
spare_19_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  19     885.120   1179.360  R0
spare_19_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   19     887.520   1179.360  R0
spare_19_xor2     X = (A ^ B)                                      sg13g2_xor2_1   19     866.400   1175.580  MX
spare_19_buf      X = A                                            sg13g2_buf_4    19     870.240   1175.580  MX
spare_19_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  19     875.040   1171.800  R0
spare_19_tielo_0  L_LO = 0                                         sg13g2_tielo    19     865.920   1179.360  R0
spare_19_tielo_1  L_LO = 0                                         sg13g2_tielo    19     867.840   1179.360  R0
spare_19_tielo_2  L_LO = 0                                         sg13g2_tielo    19     888.960   1171.800  R0
spare_19_tiehi    L_HI = 1                                         sg13g2_tiehi    19     893.280   1175.580  MX
spare_20_inv_a    Y = !(A)                                         sg13g2_inv_2    20     2314.080  1209.600  R0
spare_20_inv_b    Y = !(A)                                         sg13g2_inv_2    20     2316.000  1209.600  R0
spare_20_nand2    Y = !(A & B)                                     sg13g2_nand2_2  20     2312.160  1202.040  R0
spare_20_nor2     Y = !(A | B)                                     sg13g2_nor2_2   20     2318.400  1205.820  MX
spare_20_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  20     2321.280  1205.820  MX
spare_20_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  20     2325.120  1209.600  R0
spare_20_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   20     2328.960  1202.040  R0
spare_20_xor2     X = (A ^ B)                                      sg13g2_xor2_1   20     2307.360  1202.040  R0
spare_20_buf      X = A                                            sg13g2_buf_4    20     2313.600  1198.260  MX
spare_20_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  20     2315.040  1202.040  R0
spare_20_tielo_0  L_LO = 0                                         sg13g2_tielo    20     2305.440  1202.040  R0
spare_20_tielo_1  L_LO = 0                                         sg13g2_tielo    20     2303.520  1202.040  R0
spare_20_tielo_2  L_LO = 0                                         sg13g2_tielo    20     2328.960  1190.700  MX
spare_20_tiehi    L_HI = 1                                         sg13g2_tiehi    20     2334.720  1194.480  R0
spare_21_inv_a    Y = !(A)                                         sg13g2_inv_2    21     2711.520  1878.660  MX
spare_21_inv_b    Y = !(A)                                         sg13g2_inv_2    21     2713.440  1878.660  MX
spare_21_nand2    Y = !(A & B)                                     sg13g2_nand2_2  21     2715.360  1878.660  MX
spare_21_nor2     Y = !(A | B)                                     sg13g2_nor2_2   21     2718.240  1878.660  MX
spare_21_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  21     2721.120  1878.660  MX
spare_21_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  21     2724.960  1878.660  MX
spare_21_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   21     2727.360  1878.660  MX
spare_21_xor2     X = (A ^ B)                                      sg13g2_xor2_1   21     2707.200  1874.880  R0
spare_21_buf      X = A                                            sg13g2_buf_4    21     2711.040  1874.880  R0
spare_21_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  21     2714.880  1874.880  R0
spare_21_tielo_0  L_LO = 0                                         sg13g2_tielo    21     2707.680  1878.660  MX
spare_21_tielo_1  L_LO = 0                                         sg13g2_tielo    21     2709.600  1878.660  MX
spare_21_tielo_2  L_LO = 0                                         sg13g2_tielo    21     2728.800  1874.880  R0
spare_21_tiehi    L_HI = 1                                         sg13g2_tiehi    21     2730.720  1874.880  R0
spare_22_inv_a    Y = !(A)                                         sg13g2_inv_2    22     2025.600  1992.060  MX
spare_22_inv_b    Y = !(A)                                         sg13g2_inv_2    22     2041.920  1984.500  MX
spare_22_nand2    Y = !(A & B)                                     sg13g2_nand2_2  22     2039.040  1999.620  MX
spare_22_nor2     Y = !(A | B)                                     sg13g2_nor2_2   22     2031.840  1999.620  MX
spare_22_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  22     2038.560  1992.060  MX
spare_22_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  22     2045.280  2007.180  MX
spare_22_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   22     2050.560  1995.840  R0
spare_22_xor2     X = (A ^ B)                                      sg13g2_xor2_1   22     2027.520  1992.060  MX
spare_22_buf      X = A                                            sg13g2_buf_4    22     2031.360  1992.060  MX
spare_22_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  22     2036.640  1995.840  R0
spare_22_tielo_0  L_LO = 0                                         sg13g2_tielo    22     2014.560  2007.180  MX
spare_22_tielo_1  L_LO = 0                                         sg13g2_tielo    22     2045.280  2010.960  R0
spare_22_tielo_2  L_LO = 0                                         sg13g2_tielo    22     2064.960  1984.500  MX
spare_22_tiehi    L_HI = 1                                         sg13g2_tiehi    22     2072.640  1988.280  R0
spare_23_inv_a    Y = !(A)                                         sg13g2_inv_2    23     1851.360  2320.920  R0
spare_23_inv_b    Y = !(A)                                         sg13g2_inv_2    23     1853.280  2320.920  R0
spare_23_nand2    Y = !(A & B)                                     sg13g2_nand2_2  23     1855.200  2320.920  R0
spare_23_nor2     Y = !(A | B)                                     sg13g2_nor2_2   23     1858.080  2320.920  R0
spare_23_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  23     1860.960  2320.920  R0
spare_23_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  23     1864.800  2320.920  R0
spare_23_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   23     1867.200  2320.920  R0
spare_23_xor2     X = (A ^ B)                                      sg13g2_xor2_1   23     1847.520  2317.140  MX
spare_23_buf      X = A                                            sg13g2_buf_4    23     1851.360  2317.140  MX
spare_23_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  23     1855.200  2317.140  MX
spare_23_tielo_0  L_LO = 0                                         sg13g2_tielo    23     1847.520  2320.920  R0
spare_23_tielo_1  L_LO = 0                                         sg13g2_tielo    23     1849.440  2320.920  R0
spare_23_tielo_2  L_LO = 0                                         sg13g2_tielo    23     1869.120  2317.140  MX
spare_23_tiehi    L_HI = 1                                         sg13g2_tiehi    23     1871.040  2317.140  MX
spare_24_inv_a    Y = !(A)                                         sg13g2_inv_2    24     1611.360  2782.080  R0
spare_24_inv_b    Y = !(A)                                         sg13g2_inv_2    24     1613.280  2782.080  R0
spare_24_nand2    Y = !(A & B)                                     sg13g2_nand2_2  24     1615.200  2782.080  R0
spare_24_nor2     Y = !(A | B)                                     sg13g2_nor2_2   24     1618.080  2782.080  R0
spare_24_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  24     1620.960  2782.080  R0
spare_24_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  24     1624.800  2782.080  R0
spare_24_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   24     1627.200  2782.080  R0
spare_24_xor2     X = (A ^ B)                                      sg13g2_xor2_1   24     1607.520  2778.300  MX
spare_24_buf      X = A                                            sg13g2_buf_4    24     1611.360  2778.300  MX
spare_24_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  24     1615.200  2778.300  MX
spare_24_tielo_0  L_LO = 0                                         sg13g2_tielo    24     1607.520  2782.080  R0
spare_24_tielo_1  L_LO = 0                                         sg13g2_tielo    24     1609.440  2782.080  R0
spare_24_tielo_2  L_LO = 0                                         sg13g2_tielo    24     1629.120  2778.300  MX
spare_24_tiehi    L_HI = 1                                         sg13g2_tiehi    24     1631.040  2778.300  MX
spare_25_inv_a    Y = !(A)                                         sg13g2_inv_2    25     2691.360  461.160   R0
spare_25_inv_b    Y = !(A)                                         sg13g2_inv_2    25     2693.280  461.160   R0
spare_25_nand2    Y = !(A & B)                                     sg13g2_nand2_2  25     2695.200  461.160   R0
spare_25_nor2     Y = !(A | B)                                     sg13g2_nor2_2   25     2698.080  461.160   R0
spare_25_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  25     2700.960  461.160   R0
spare_25_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  25     2704.800  461.160   R0
spare_25_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   25     2707.200  461.160   R0
spare_25_xor2     X = (A ^ B)                                      sg13g2_xor2_1   25     2687.520  457.380   MX
spare_25_buf      X = A                                            sg13g2_buf_4    25     2691.360  457.380   MX
spare_25_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  25     2695.200  457.380   MX
spare_25_tielo_0  L_LO = 0                                         sg13g2_tielo    25     2687.520  461.160   R0
spare_25_tielo_1  L_LO = 0                                         sg13g2_tielo    25     2689.440  461.160   R0
spare_25_tielo_2  L_LO = 0                                         sg13g2_tielo    25     2709.120  457.380   MX
spare_25_tiehi    L_HI = 1                                         sg13g2_tiehi    25     2711.040  457.380   MX
spare_26_inv_a    Y = !(A)                                         sg13g2_inv_2    26     391.680   2381.400  R0
spare_26_inv_b    Y = !(A)                                         sg13g2_inv_2    26     393.600   2381.400  R0
spare_26_nand2    Y = !(A & B)                                     sg13g2_nand2_2  26     395.520   2381.400  R0
spare_26_nor2     Y = !(A | B)                                     sg13g2_nor2_2   26     398.400   2381.400  R0
spare_26_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  26     401.280   2381.400  R0
spare_26_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  26     405.120   2381.400  R0
spare_26_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   26     407.520   2381.400  R0
spare_26_xor2     X = (A ^ B)                                      sg13g2_xor2_1   26     387.360   2377.620  MX
spare_26_buf      X = A                                            sg13g2_buf_4    26     391.200   2377.620  MX
spare_26_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  26     395.040   2377.620  MX
spare_26_tielo_0  L_LO = 0                                         sg13g2_tielo    26     387.840   2381.400  R0
spare_26_tielo_1  L_LO = 0                                         sg13g2_tielo    26     389.760   2381.400  R0
spare_26_tielo_2  L_LO = 0                                         sg13g2_tielo    26     408.960   2377.620  MX
spare_26_tiehi    L_HI = 1                                         sg13g2_tiehi    26     410.880   2377.620  MX
spare_27_inv_a    Y = !(A)                                         sg13g2_inv_2    27     2228.160  684.180   MX
spare_27_inv_b    Y = !(A)                                         sg13g2_inv_2    27     2239.200  680.400   R0
spare_27_nand2    Y = !(A & B)                                     sg13g2_nand2_2  27     2232.480  680.400   R0
spare_27_nor2     Y = !(A | B)                                     sg13g2_nor2_2   27     2229.600  680.400   R0
spare_27_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  27     2241.120  680.400   R0
spare_27_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  27     2244.960  680.400   R0
spare_27_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   27     2247.360  680.400   R0
spare_27_xor2     X = (A ^ B)                                      sg13g2_xor2_1   27     2227.200  676.620   MX
spare_27_buf      X = A                                            sg13g2_buf_4    27     2231.040  676.620   MX
spare_27_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  27     2234.880  676.620   MX
spare_27_tielo_0  L_LO = 0                                         sg13g2_tielo    27     2227.680  680.400   R0
spare_27_tielo_1  L_LO = 0                                         sg13g2_tielo    27     2225.760  680.400   R0
spare_27_tielo_2  L_LO = 0                                         sg13g2_tielo    27     2255.040  676.620   MX
spare_27_tiehi    L_HI = 1                                         sg13g2_tiehi    27     2252.640  680.400   R0
spare_28_inv_a    Y = !(A)                                         sg13g2_inv_2    28     2691.360  899.640   R0
spare_28_inv_b    Y = !(A)                                         sg13g2_inv_2    28     2693.280  899.640   R0
spare_28_nand2    Y = !(A & B)                                     sg13g2_nand2_2  28     2695.200  899.640   R0
spare_28_nor2     Y = !(A | B)                                     sg13g2_nor2_2   28     2698.080  899.640   R0
spare_28_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  28     2700.960  899.640   R0
spare_28_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  28     2704.800  899.640   R0
spare_28_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   28     2707.200  899.640   R0
spare_28_xor2     X = (A ^ B)                                      sg13g2_xor2_1   28     2687.520  895.860   MX
spare_28_buf      X = A                                            sg13g2_buf_4    28     2691.360  895.860   MX
spare_28_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  28     2695.200  895.860   MX
spare_28_tielo_0  L_LO = 0                                         sg13g2_tielo    28     2687.520  899.640   R0
spare_28_tielo_1  L_LO = 0                                         sg13g2_tielo    28     2689.440  899.640   R0
spare_28_tielo_2  L_LO = 0                                         sg13g2_tielo    28     2709.120  895.860   MX
spare_28_tiehi    L_HI = 1                                         sg13g2_tiehi    28     2711.040  895.860   MX
spare_29_inv_a    Y = !(A)                                         sg13g2_inv_2    29     1231.680  461.160   R0
spare_29_inv_b    Y = !(A)                                         sg13g2_inv_2    29     1233.600  461.160   R0
spare_29_nand2    Y = !(A & B)                                     sg13g2_nand2_2  29     1235.520  461.160   R0
spare_29_nor2     Y = !(A | B)                                     sg13g2_nor2_2   29     1238.400  461.160   R0
spare_29_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  29     1241.280  461.160   R0
spare_29_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  29     1245.120  461.160   R0
spare_29_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   29     1247.520  461.160   R0
spare_29_xor2     X = (A ^ B)                                      sg13g2_xor2_1   29     1227.360  457.380   MX
spare_29_buf      X = A                                            sg13g2_buf_4    29     1231.200  457.380   MX
spare_29_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  29     1235.040  457.380   MX
spare_29_tielo_0  L_LO = 0                                         sg13g2_tielo    29     1227.840  461.160   R0
spare_29_tielo_1  L_LO = 0                                         sg13g2_tielo    29     1229.760  461.160   R0
spare_29_tielo_2  L_LO = 0                                         sg13g2_tielo    29     1248.960  457.380   MX
spare_29_tiehi    L_HI = 1                                         sg13g2_tiehi    29     1250.880  457.380   MX
spare_30_inv_a    Y = !(A)                                         sg13g2_inv_2    30     2811.360  1519.560  R0
spare_30_inv_b    Y = !(A)                                         sg13g2_inv_2    30     2813.280  1519.560  R0
spare_30_nand2    Y = !(A & B)                                     sg13g2_nand2_2  30     2815.200  1519.560  R0
spare_30_nor2     Y = !(A | B)                                     sg13g2_nor2_2   30     2818.080  1519.560  R0
spare_30_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  30     2820.960  1519.560  R0
spare_30_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  30     2824.800  1519.560  R0
spare_30_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   30     2827.200  1519.560  R0
spare_30_xor2     X = (A ^ B)                                      sg13g2_xor2_1   30     2807.520  1515.780  MX
spare_30_buf      X = A                                            sg13g2_buf_4    30     2811.360  1515.780  MX
spare_30_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  30     2815.200  1515.780  MX
spare_30_tielo_0  L_LO = 0                                         sg13g2_tielo    30     2807.520  1519.560  R0
spare_30_tielo_1  L_LO = 0                                         sg13g2_tielo    30     2809.440  1519.560  R0
spare_30_tielo_2  L_LO = 0                                         sg13g2_tielo    30     2829.120  1515.780  MX
spare_30_tiehi    L_HI = 1                                         sg13g2_tiehi    30     2831.040  1515.780  MX
spare_31_inv_a    Y = !(A)                                         sg13g2_inv_2    31     1231.680  1939.140  MX
spare_31_inv_b    Y = !(A)                                         sg13g2_inv_2    31     1233.600  1939.140  MX
spare_31_nand2    Y = !(A & B)                                     sg13g2_nand2_2  31     1235.520  1939.140  MX
spare_31_nor2     Y = !(A | B)                                     sg13g2_nor2_2   31     1238.400  1939.140  MX
spare_31_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  31     1241.280  1939.140  MX
spare_31_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  31     1245.120  1939.140  MX
spare_31_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   31     1247.520  1939.140  MX
spare_31_xor2     X = (A ^ B)                                      sg13g2_xor2_1   31     1227.360  1935.360  R0
spare_31_buf      X = A                                            sg13g2_buf_4    31     1231.200  1935.360  R0
spare_31_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  31     1235.040  1935.360  R0
spare_31_tielo_0  L_LO = 0                                         sg13g2_tielo    31     1227.840  1939.140  MX
spare_31_tielo_1  L_LO = 0                                         sg13g2_tielo    31     1229.760  1939.140  MX
spare_31_tielo_2  L_LO = 0                                         sg13g2_tielo    31     1248.960  1935.360  R0
spare_31_tiehi    L_HI = 1                                         sg13g2_tiehi    31     1250.880  1935.360  R0
spare_32_inv_a    Y = !(A)                                         sg13g2_inv_2    32     511.680   400.680   R0
spare_32_inv_b    Y = !(A)                                         sg13g2_inv_2    32     513.600   400.680   R0
spare_32_nand2    Y = !(A & B)                                     sg13g2_nand2_2  32     515.520   400.680   R0
spare_32_nor2     Y = !(A | B)                                     sg13g2_nor2_2   32     518.400   400.680   R0
spare_32_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  32     521.280   400.680   R0
spare_32_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  32     525.120   400.680   R0
spare_32_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   32     527.520   400.680   R0
spare_32_xor2     X = (A ^ B)                                      sg13g2_xor2_1   32     507.360   396.900   MX
spare_32_buf      X = A                                            sg13g2_buf_4    32     511.200   396.900   MX
spare_32_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  32     515.040   396.900   MX
spare_32_tielo_0  L_LO = 0                                         sg13g2_tielo    32     507.840   400.680   R0
spare_32_tielo_1  L_LO = 0                                         sg13g2_tielo    32     509.760   400.680   R0
spare_32_tielo_2  L_LO = 0                                         sg13g2_tielo    32     528.960   396.900   MX
spare_32_tiehi    L_HI = 1                                         sg13g2_tiehi    32     530.880   396.900   MX
spare_33_inv_a    Y = !(A)                                         sg13g2_inv_2    33     1891.680  2721.600  R0
spare_33_inv_b    Y = !(A)                                         sg13g2_inv_2    33     1893.600  2721.600  R0
spare_33_nand2    Y = !(A & B)                                     sg13g2_nand2_2  33     1895.520  2721.600  R0
spare_33_nor2     Y = !(A | B)                                     sg13g2_nor2_2   33     1898.400  2721.600  R0
spare_33_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  33     1901.280  2721.600  R0
spare_33_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  33     1905.120  2721.600  R0
spare_33_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   33     1907.520  2721.600  R0
spare_33_xor2     X = (A ^ B)                                      sg13g2_xor2_1   33     1887.360  2717.820  MX
spare_33_buf      X = A                                            sg13g2_buf_4    33     1891.200  2717.820  MX
spare_33_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  33     1895.040  2717.820  MX
spare_33_tielo_0  L_LO = 0                                         sg13g2_tielo    33     1887.840  2721.600  R0
spare_33_tielo_1  L_LO = 0                                         sg13g2_tielo    33     1889.760  2721.600  R0
spare_33_tielo_2  L_LO = 0                                         sg13g2_tielo    33     1908.960  2717.820  MX
spare_33_tiehi    L_HI = 1                                         sg13g2_tiehi    33     1910.880  2717.820  MX
spare_34_inv_a    Y = !(A)                                         sg13g2_inv_2    34     391.680   1821.960  R0
spare_34_inv_b    Y = !(A)                                         sg13g2_inv_2    34     393.600   1821.960  R0
spare_34_nand2    Y = !(A & B)                                     sg13g2_nand2_2  34     395.520   1821.960  R0
spare_34_nor2     Y = !(A | B)                                     sg13g2_nor2_2   34     398.400   1821.960  R0
spare_34_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  34     401.280   1821.960  R0
spare_34_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  34     405.120   1821.960  R0
spare_34_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   34     407.520   1821.960  R0
spare_34_xor2     X = (A ^ B)                                      sg13g2_xor2_1   34     387.360   1818.180  MX
spare_34_buf      X = A                                            sg13g2_buf_4    34     391.200   1818.180  MX
spare_34_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  34     395.040   1818.180  MX
spare_34_tielo_0  L_LO = 0                                         sg13g2_tielo    34     387.840   1821.960  R0
spare_34_tielo_1  L_LO = 0                                         sg13g2_tielo    34     389.760   1821.960  R0
spare_34_tielo_2  L_LO = 0                                         sg13g2_tielo    34     408.960   1818.180  MX
spare_34_tiehi    L_HI = 1                                         sg13g2_tiehi    34     410.880   1818.180  MX
spare_35_inv_a    Y = !(A)                                         sg13g2_inv_2    35     1611.360  400.680   R0
spare_35_inv_b    Y = !(A)                                         sg13g2_inv_2    35     1613.280  400.680   R0
spare_35_nand2    Y = !(A & B)                                     sg13g2_nand2_2  35     1615.200  400.680   R0
spare_35_nor2     Y = !(A | B)                                     sg13g2_nor2_2   35     1618.080  400.680   R0
spare_35_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  35     1620.960  400.680   R0
spare_35_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  35     1624.800  400.680   R0
spare_35_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   35     1627.200  400.680   R0
spare_35_xor2     X = (A ^ B)                                      sg13g2_xor2_1   35     1607.520  396.900   MX
spare_35_buf      X = A                                            sg13g2_buf_4    35     1611.360  396.900   MX
spare_35_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  35     1615.200  396.900   MX
spare_35_tielo_0  L_LO = 0                                         sg13g2_tielo    35     1607.520  400.680   R0
spare_35_tielo_1  L_LO = 0                                         sg13g2_tielo    35     1609.440  400.680   R0
spare_35_tielo_2  L_LO = 0                                         sg13g2_tielo    35     1629.120  396.900   MX
spare_35_tiehi    L_HI = 1                                         sg13g2_tiehi    35     1631.040  396.900   MX
spare_36_inv_a    Y = !(A)                                         sg13g2_inv_2    36     1991.520  400.680   R0
spare_36_inv_b    Y = !(A)                                         sg13g2_inv_2    36     1993.440  400.680   R0
spare_36_nand2    Y = !(A & B)                                     sg13g2_nand2_2  36     1995.360  400.680   R0
spare_36_nor2     Y = !(A | B)                                     sg13g2_nor2_2   36     1998.240  400.680   R0
spare_36_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  36     2001.120  400.680   R0
spare_36_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  36     2004.960  400.680   R0
spare_36_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   36     2007.360  400.680   R0
spare_36_xor2     X = (A ^ B)                                      sg13g2_xor2_1   36     1987.200  396.900   MX
spare_36_buf      X = A                                            sg13g2_buf_4    36     1991.040  396.900   MX
spare_36_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  36     1994.880  396.900   MX
spare_36_tielo_0  L_LO = 0                                         sg13g2_tielo    36     1987.680  400.680   R0
spare_36_tielo_1  L_LO = 0                                         sg13g2_tielo    36     1989.600  400.680   R0
spare_36_tielo_2  L_LO = 0                                         sg13g2_tielo    36     2008.800  396.900   MX
spare_36_tiehi    L_HI = 1                                         sg13g2_tiehi    36     2010.720  396.900   MX
spare_37_inv_a    Y = !(A)                                         sg13g2_inv_2    37     391.680   740.880   R0
spare_37_inv_b    Y = !(A)                                         sg13g2_inv_2    37     393.600   740.880   R0
spare_37_nand2    Y = !(A & B)                                     sg13g2_nand2_2  37     395.520   740.880   R0
spare_37_nor2     Y = !(A | B)                                     sg13g2_nor2_2   37     398.400   740.880   R0
spare_37_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  37     401.280   740.880   R0
spare_37_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  37     405.120   740.880   R0
spare_37_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   37     407.520   740.880   R0
spare_37_xor2     X = (A ^ B)                                      sg13g2_xor2_1   37     387.360   737.100   MX
spare_37_buf      X = A                                            sg13g2_buf_4    37     391.200   737.100   MX
spare_37_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  37     395.040   737.100   MX
spare_37_tielo_0  L_LO = 0                                         sg13g2_tielo    37     387.840   740.880   R0
spare_37_tielo_1  L_LO = 0                                         sg13g2_tielo    37     389.760   740.880   R0
spare_37_tielo_2  L_LO = 0                                         sg13g2_tielo    37     408.960   737.100   MX
spare_37_tiehi    L_HI = 1                                         sg13g2_tiehi    37     410.880   737.100   MX
spare_38_inv_a    Y = !(A)                                         sg13g2_inv_2    38     1231.680  1561.140  MX
spare_38_inv_b    Y = !(A)                                         sg13g2_inv_2    38     1233.600  1561.140  MX
spare_38_nand2    Y = !(A & B)                                     sg13g2_nand2_2  38     1235.520  1561.140  MX
spare_38_nor2     Y = !(A | B)                                     sg13g2_nor2_2   38     1238.400  1561.140  MX
spare_38_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  38     1241.280  1561.140  MX
spare_38_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  38     1245.120  1561.140  MX
spare_38_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   38     1247.520  1561.140  MX
spare_38_xor2     X = (A ^ B)                                      sg13g2_xor2_1   38     1227.360  1557.360  R0
spare_38_buf      X = A                                            sg13g2_buf_4    38     1231.200  1557.360  R0
spare_38_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  38     1235.040  1557.360  R0
spare_38_tielo_0  L_LO = 0                                         sg13g2_tielo    38     1227.840  1561.140  MX
spare_38_tielo_1  L_LO = 0                                         sg13g2_tielo    38     1229.760  1561.140  MX
spare_38_tielo_2  L_LO = 0                                         sg13g2_tielo    38     1248.960  1557.360  R0
spare_38_tiehi    L_HI = 1                                         sg13g2_tiehi    38     1250.880  1557.360  R0
spare_39_inv_a    Y = !(A)                                         sg13g2_inv_2    39     731.520   2079.000  R0
spare_39_inv_b    Y = !(A)                                         sg13g2_inv_2    39     733.440   2079.000  R0
spare_39_nand2    Y = !(A & B)                                     sg13g2_nand2_2  39     735.360   2079.000  R0
spare_39_nor2     Y = !(A | B)                                     sg13g2_nor2_2   39     738.240   2079.000  R0
spare_39_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  39     741.120   2079.000  R0
spare_39_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  39     744.960   2079.000  R0
spare_39_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   39     747.360   2079.000  R0
spare_39_xor2     X = (A ^ B)                                      sg13g2_xor2_1   39     727.200   2075.220  MX
spare_39_buf      X = A                                            sg13g2_buf_4    39     731.040   2075.220  MX
spare_39_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  39     734.880   2075.220  MX
spare_39_tielo_0  L_LO = 0                                         sg13g2_tielo    39     727.680   2079.000  R0
spare_39_tielo_1  L_LO = 0                                         sg13g2_tielo    39     729.600   2079.000  R0
spare_39_tielo_2  L_LO = 0                                         sg13g2_tielo    39     748.800   2075.220  MX
spare_39_tiehi    L_HI = 1                                         sg13g2_tiehi    39     750.720   2075.220  MX
spare_40_inv_a    Y = !(A)                                         sg13g2_inv_2    40     871.680   400.680   R0
spare_40_inv_b    Y = !(A)                                         sg13g2_inv_2    40     873.600   400.680   R0
spare_40_nand2    Y = !(A & B)                                     sg13g2_nand2_2  40     875.520   400.680   R0
spare_40_nor2     Y = !(A | B)                                     sg13g2_nor2_2   40     878.400   400.680   R0
spare_40_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  40     881.280   400.680   R0
spare_40_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  40     885.120   400.680   R0
spare_40_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   40     887.520   400.680   R0
spare_40_xor2     X = (A ^ B)                                      sg13g2_xor2_1   40     867.360   396.900   MX
spare_40_buf      X = A                                            sg13g2_buf_4    40     871.200   396.900   MX
spare_40_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  40     875.040   396.900   MX
spare_40_tielo_0  L_LO = 0                                         sg13g2_tielo    40     867.840   400.680   R0
spare_40_tielo_1  L_LO = 0                                         sg13g2_tielo    40     869.760   400.680   R0
spare_40_tielo_2  L_LO = 0                                         sg13g2_tielo    40     888.960   396.900   MX
spare_40_tiehi    L_HI = 1                                         sg13g2_tiehi    40     890.880   396.900   MX
spare_41_inv_a    Y = !(A)                                         sg13g2_inv_2    41     396.480   1443.960  R0
spare_41_inv_b    Y = !(A)                                         sg13g2_inv_2    41     398.880   1440.180  MX
spare_41_nand2    Y = !(A & B)                                     sg13g2_nand2_2  41     395.520   1432.620  MX
spare_41_nor2     Y = !(A | B)                                     sg13g2_nor2_2   41     398.400   1443.960  R0
spare_41_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  41     401.280   1440.180  MX
spare_41_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  41     405.120   1440.180  MX
spare_41_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   41     407.520   1440.180  MX
spare_41_xor2     X = (A ^ B)                                      sg13g2_xor2_1   41     387.360   1436.400  R0
spare_41_buf      X = A                                            sg13g2_buf_4    41     391.200   1436.400  R0
spare_41_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  41     395.040   1436.400  R0
spare_41_tielo_0  L_LO = 0                                         sg13g2_tielo    41     387.840   1451.520  R0
spare_41_tielo_1  L_LO = 0                                         sg13g2_tielo    41     389.760   1451.520  R0
spare_41_tielo_2  L_LO = 0                                         sg13g2_tielo    41     408.960   1436.400  R0
spare_41_tiehi    L_HI = 1                                         sg13g2_tiehi    41     410.880   1436.400  R0
spare_42_inv_a    Y = !(A)                                         sg13g2_inv_2    42     2365.920  400.680   R0
spare_42_inv_b    Y = !(A)                                         sg13g2_inv_2    42     2373.600  393.120   R0
spare_42_nand2    Y = !(A & B)                                     sg13g2_nand2_2  42     2374.560  400.680   R0
spare_42_nor2     Y = !(A | B)                                     sg13g2_nor2_2   42     2371.680  400.680   R0
spare_42_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  42     2381.280  393.120   R0
spare_42_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  42     2385.120  393.120   R0
spare_42_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   42     2388.960  396.900   MX
spare_42_xor2     X = (A ^ B)                                      sg13g2_xor2_1   42     2367.360  396.900   MX
spare_42_buf      X = A                                            sg13g2_buf_4    42     2371.200  396.900   MX
spare_42_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  42     2375.040  396.900   MX
spare_42_tielo_0  L_LO = 0                                         sg13g2_tielo    42     2367.840  400.680   R0
spare_42_tielo_1  L_LO = 0                                         sg13g2_tielo    42     2369.760  400.680   R0
spare_42_tielo_2  L_LO = 0                                         sg13g2_tielo    42     2388.960  393.120   R0
spare_42_tiehi    L_HI = 1                                         sg13g2_tiehi    42     2394.240  396.900   MX
spare_43_inv_a    Y = !(A)                                         sg13g2_inv_2    43     1231.680  801.360   R0
spare_43_inv_b    Y = !(A)                                         sg13g2_inv_2    43     1233.600  801.360   R0
spare_43_nand2    Y = !(A & B)                                     sg13g2_nand2_2  43     1235.520  801.360   R0
spare_43_nor2     Y = !(A | B)                                     sg13g2_nor2_2   43     1238.400  801.360   R0
spare_43_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  43     1241.280  801.360   R0
spare_43_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  43     1245.120  801.360   R0
spare_43_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   43     1247.520  801.360   R0
spare_43_xor2     X = (A ^ B)                                      sg13g2_xor2_1   43     1227.360  797.580   MX
spare_43_buf      X = A                                            sg13g2_buf_4    43     1231.200  797.580   MX
spare_43_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  43     1235.040  797.580   MX
spare_43_tielo_0  L_LO = 0                                         sg13g2_tielo    43     1227.840  801.360   R0
spare_43_tielo_1  L_LO = 0                                         sg13g2_tielo    43     1229.760  801.360   R0
spare_43_tielo_2  L_LO = 0                                         sg13g2_tielo    43     1248.960  797.580   MX
spare_43_tiehi    L_HI = 1                                         sg13g2_tiehi    43     1250.880  797.580   MX
spare_44_inv_a    Y = !(A)                                         sg13g2_inv_2    44     1511.520  2101.680  R0
spare_44_inv_b    Y = !(A)                                         sg13g2_inv_2    44     1513.440  2101.680  R0
spare_44_nand2    Y = !(A & B)                                     sg13g2_nand2_2  44     1515.360  2101.680  R0
spare_44_nor2     Y = !(A | B)                                     sg13g2_nor2_2   44     1518.240  2101.680  R0
spare_44_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  44     1521.120  2101.680  R0
spare_44_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  44     1524.960  2101.680  R0
spare_44_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   44     1527.360  2101.680  R0
spare_44_xor2     X = (A ^ B)                                      sg13g2_xor2_1   44     1507.200  2097.900  MX
spare_44_buf      X = A                                            sg13g2_buf_4    44     1511.040  2097.900  MX
spare_44_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  44     1514.880  2097.900  MX
spare_44_tielo_0  L_LO = 0                                         sg13g2_tielo    44     1507.680  2101.680  R0
spare_44_tielo_1  L_LO = 0                                         sg13g2_tielo    44     1509.600  2101.680  R0
spare_44_tielo_2  L_LO = 0                                         sg13g2_tielo    44     1528.800  2097.900  MX
spare_44_tiehi    L_HI = 1                                         sg13g2_tiehi    44     1530.720  2097.900  MX
spare_45_inv_a    Y = !(A)                                         sg13g2_inv_2    45     2458.560  1485.540  MX
spare_45_inv_b    Y = !(A)                                         sg13g2_inv_2    45     2474.880  1470.420  MX
spare_45_nand2    Y = !(A & B)                                     sg13g2_nand2_2  45     2481.120  1470.420  MX
spare_45_nor2     Y = !(A | B)                                     sg13g2_nor2_2   45     2477.760  1485.540  MX
spare_45_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  45     2481.120  1477.980  MX
spare_45_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  45     2497.440  1485.540  MX
spare_45_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   45     2487.360  1489.320  R0
spare_45_xor2     X = (A ^ B)                                      sg13g2_xor2_1   45     2467.200  1470.420  MX
spare_45_buf      X = A                                            sg13g2_buf_4    45     2471.040  1470.420  MX
spare_45_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  45     2475.840  1474.200  R0
spare_45_tielo_0  L_LO = 0                                         sg13g2_tielo    45     2457.120  1477.980  MX
spare_45_tielo_1  L_LO = 0                                         sg13g2_tielo    45     2460.480  1477.980  MX
spare_45_tielo_2  L_LO = 0                                         sg13g2_tielo    45     2489.760  1474.200  R0
spare_45_tiehi    L_HI = 1                                         sg13g2_tiehi    45     2491.680  1474.200  R0
spare_46_inv_a    Y = !(A)                                         sg13g2_inv_2    46     2131.680  1644.300  MX
spare_46_inv_b    Y = !(A)                                         sg13g2_inv_2    46     2133.600  1644.300  MX
spare_46_nand2    Y = !(A & B)                                     sg13g2_nand2_2  46     2135.520  1644.300  MX
spare_46_nor2     Y = !(A | B)                                     sg13g2_nor2_2   46     2138.400  1644.300  MX
spare_46_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  46     2141.280  1648.080  R0
spare_46_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  46     2138.400  1640.520  R0
spare_46_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   46     2145.120  1648.080  R0
spare_46_xor2     X = (A ^ B)                                      sg13g2_xor2_1   46     2124.000  1629.180  MX
spare_46_buf      X = A                                            sg13g2_buf_4    46     2132.160  1629.180  MX
spare_46_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  46     2137.440  1632.960  R0
spare_46_tielo_0  L_LO = 0                                         sg13g2_tielo    46     2131.200  1640.520  R0
spare_46_tielo_1  L_LO = 0                                         sg13g2_tielo    46     2129.760  1644.300  MX
spare_46_tielo_2  L_LO = 0                                         sg13g2_tielo    46     2151.360  1632.960  R0
spare_46_tiehi    L_HI = 1                                         sg13g2_tiehi    46     2156.640  1636.740  MX
spare_47_inv_a    Y = !(A)                                         sg13g2_inv_2    47     1271.520  2218.860  MX
spare_47_inv_b    Y = !(A)                                         sg13g2_inv_2    47     1273.440  2218.860  MX
spare_47_nand2    Y = !(A & B)                                     sg13g2_nand2_2  47     1275.360  2218.860  MX
spare_47_nor2     Y = !(A | B)                                     sg13g2_nor2_2   47     1278.240  2218.860  MX
spare_47_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  47     1281.120  2218.860  MX
spare_47_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  47     1284.960  2218.860  MX
spare_47_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   47     1287.360  2218.860  MX
spare_47_xor2     X = (A ^ B)                                      sg13g2_xor2_1   47     1267.200  2215.080  R0
spare_47_buf      X = A                                            sg13g2_buf_4    47     1271.040  2215.080  R0
spare_47_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  47     1274.880  2215.080  R0
spare_47_tielo_0  L_LO = 0                                         sg13g2_tielo    47     1267.680  2218.860  MX
spare_47_tielo_1  L_LO = 0                                         sg13g2_tielo    47     1269.600  2218.860  MX
spare_47_tielo_2  L_LO = 0                                         sg13g2_tielo    47     1288.800  2215.080  R0
spare_47_tiehi    L_HI = 1                                         sg13g2_tiehi    47     1290.720  2215.080  R0
spare_48_inv_a    Y = !(A)                                         sg13g2_inv_2    48     551.520   2819.880  R0
spare_48_inv_b    Y = !(A)                                         sg13g2_inv_2    48     553.440   2819.880  R0
spare_48_nand2    Y = !(A & B)                                     sg13g2_nand2_2  48     555.360   2819.880  R0
spare_48_nor2     Y = !(A | B)                                     sg13g2_nor2_2   48     558.240   2819.880  R0
spare_48_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  48     561.120   2819.880  R0
spare_48_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  48     564.960   2819.880  R0
spare_48_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   48     567.360   2819.880  R0
spare_48_xor2     X = (A ^ B)                                      sg13g2_xor2_1   48     547.200   2816.100  MX
spare_48_buf      X = A                                            sg13g2_buf_4    48     551.040   2816.100  MX
spare_48_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  48     554.880   2816.100  MX
spare_48_tielo_0  L_LO = 0                                         sg13g2_tielo    48     547.680   2819.880  R0
spare_48_tielo_1  L_LO = 0                                         sg13g2_tielo    48     549.600   2819.880  R0
spare_48_tielo_2  L_LO = 0                                         sg13g2_tielo    48     568.800   2816.100  MX
spare_48_tiehi    L_HI = 1                                         sg13g2_tiehi    48     570.720   2816.100  MX
spare_49_inv_a    Y = !(A)                                         sg13g2_inv_2    49     391.680   1062.180  MX
spare_49_inv_b    Y = !(A)                                         sg13g2_inv_2    49     393.600   1062.180  MX
spare_49_nand2    Y = !(A & B)                                     sg13g2_nand2_2  49     395.520   1062.180  MX
spare_49_nor2     Y = !(A | B)                                     sg13g2_nor2_2   49     398.400   1062.180  MX
spare_49_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  49     401.280   1062.180  MX
spare_49_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  49     405.120   1062.180  MX
spare_49_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   49     407.520   1062.180  MX
spare_49_xor2     X = (A ^ B)                                      sg13g2_xor2_1   49     387.360   1058.400  R0
spare_49_buf      X = A                                            sg13g2_buf_4    49     391.200   1058.400  R0
spare_49_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  49     395.040   1058.400  R0
spare_49_tielo_0  L_LO = 0                                         sg13g2_tielo    49     387.840   1062.180  MX
spare_49_tielo_1  L_LO = 0                                         sg13g2_tielo    49     389.760   1062.180  MX
spare_49_tielo_2  L_LO = 0                                         sg13g2_tielo    49     408.960   1058.400  R0
spare_49_tiehi    L_HI = 1                                         sg13g2_tiehi    49     410.880   1058.400  R0
spare_50_inv_a    Y = !(A)                                         sg13g2_inv_2    50     1380.480  1126.440  R0
spare_50_inv_b    Y = !(A)                                         sg13g2_inv_2    50     1410.240  1118.880  R0
spare_50_nand2    Y = !(A & B)                                     sg13g2_nand2_2  50     1393.440  1126.440  R0
spare_50_nor2     Y = !(A | B)                                     sg13g2_nor2_2   50     1395.840  1122.660  MX
spare_50_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  50     1399.200  1126.440  R0
spare_50_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  50     1399.680  1137.780  MX
spare_50_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   50     1409.280  1122.660  MX
spare_50_xor2     X = (A ^ B)                                      sg13g2_xor2_1   50     1387.200  1122.660  MX
spare_50_buf      X = A                                            sg13g2_buf_4    50     1391.040  1122.660  MX
spare_50_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  50     1394.880  1111.320  R0
spare_50_tielo_0  L_LO = 0                                         sg13g2_tielo    50     1382.400  1122.660  MX
spare_50_tielo_1  L_LO = 0                                         sg13g2_tielo    50     1380.480  1122.660  MX
spare_50_tielo_2  L_LO = 0                                         sg13g2_tielo    50     1408.800  1103.760  R0
spare_50_tiehi    L_HI = 1                                         sg13g2_tiehi    50     1410.720  1103.760  R0
spare_51_inv_a    Y = !(A)                                         sg13g2_inv_2    51     1764.960  1118.880  R0
spare_51_inv_b    Y = !(A)                                         sg13g2_inv_2    51     1771.200  1122.660  MX
spare_51_nand2    Y = !(A & B)                                     sg13g2_nand2_2  51     1769.280  1118.880  R0
spare_51_nor2     Y = !(A | B)                                     sg13g2_nor2_2   51     1772.160  1118.880  R0
spare_51_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  51     1777.920  1118.880  R0
spare_51_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  51     1783.200  1126.440  R0
spare_51_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   51     1789.920  1115.100  MX
spare_51_xor2     X = (A ^ B)                                      sg13g2_xor2_1   51     1767.360  1111.320  R0
spare_51_buf      X = A                                            sg13g2_buf_4    51     1771.200  1111.320  R0
spare_51_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  51     1776.000  1115.100  MX
spare_51_tielo_0  L_LO = 0                                         sg13g2_tielo    51     1764.480  1122.660  MX
spare_51_tielo_1  L_LO = 0                                         sg13g2_tielo    51     1766.400  1122.660  MX
spare_51_tielo_2  L_LO = 0                                         sg13g2_tielo    51     1788.960  1103.760  R0
spare_51_tiehi    L_HI = 1                                         sg13g2_tiehi    51     1788.480  1107.540  MX
spare_52_inv_a    Y = !(A)                                         sg13g2_inv_2    52     2551.680  790.020   MX
spare_52_inv_b    Y = !(A)                                         sg13g2_inv_2    52     2553.600  790.020   MX
spare_52_nand2    Y = !(A & B)                                     sg13g2_nand2_2  52     2557.920  782.460   MX
spare_52_nor2     Y = !(A | B)                                     sg13g2_nor2_2   52     2560.800  782.460   MX
spare_52_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  52     2561.280  778.680   R0
spare_52_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  52     2565.120  778.680   R0
spare_52_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   52     2567.520  778.680   R0
spare_52_xor2     X = (A ^ B)                                      sg13g2_xor2_1   52     2547.840  774.900   MX
spare_52_buf      X = A                                            sg13g2_buf_4    52     2551.200  771.120   R0
spare_52_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  52     2555.040  771.120   R0
spare_52_tielo_0  L_LO = 0                                         sg13g2_tielo    52     2544.480  778.680   R0
spare_52_tielo_1  L_LO = 0                                         sg13g2_tielo    52     2544.960  771.120   R0
spare_52_tielo_2  L_LO = 0                                         sg13g2_tielo    52     2569.440  774.900   MX
spare_52_tiehi    L_HI = 1                                         sg13g2_tiehi    52     2571.360  774.900   MX
spare_53_inv_a    Y = !(A)                                         sg13g2_inv_2    53     2815.200  1134.000  R0
spare_53_inv_b    Y = !(A)                                         sg13g2_inv_2    53     2817.120  1145.340  MX
spare_53_nand2    Y = !(A & B)                                     sg13g2_nand2_2  53     2815.200  1141.560  R0
spare_53_nor2     Y = !(A | B)                                     sg13g2_nor2_2   53     2818.080  1141.560  R0
spare_53_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  53     2820.960  1141.560  R0
spare_53_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  53     2824.800  1141.560  R0
spare_53_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   53     2827.200  1141.560  R0
spare_53_xor2     X = (A ^ B)                                      sg13g2_xor2_1   53     2810.880  1137.780  MX
spare_53_buf      X = A                                            sg13g2_buf_4    53     2811.360  1134.000  R0
spare_53_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  53     2815.200  1137.780  MX
spare_53_tielo_0  L_LO = 0                                         sg13g2_tielo    53     2807.040  1145.340  MX
spare_53_tielo_1  L_LO = 0                                         sg13g2_tielo    53     2809.440  1134.000  R0
spare_53_tielo_2  L_LO = 0                                         sg13g2_tielo    53     2829.120  1137.780  MX
spare_53_tiehi    L_HI = 1                                         sg13g2_tiehi    53     2831.040  1137.780  MX
spare_54_inv_a    Y = !(A)                                         sg13g2_inv_2    54     891.360   2358.720  R0
spare_54_inv_b    Y = !(A)                                         sg13g2_inv_2    54     893.280   2358.720  R0
spare_54_nand2    Y = !(A & B)                                     sg13g2_nand2_2  54     895.200   2358.720  R0
spare_54_nor2     Y = !(A | B)                                     sg13g2_nor2_2   54     898.080   2358.720  R0
spare_54_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  54     900.960   2358.720  R0
spare_54_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  54     904.800   2358.720  R0
spare_54_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   54     907.200   2358.720  R0
spare_54_xor2     X = (A ^ B)                                      sg13g2_xor2_1   54     887.520   2354.940  MX
spare_54_buf      X = A                                            sg13g2_buf_4    54     891.360   2354.940  MX
spare_54_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  54     895.200   2354.940  MX
spare_54_tielo_0  L_LO = 0                                         sg13g2_tielo    54     887.520   2358.720  R0
spare_54_tielo_1  L_LO = 0                                         sg13g2_tielo    54     889.440   2358.720  R0
spare_54_tielo_2  L_LO = 0                                         sg13g2_tielo    54     909.120   2354.940  MX
spare_54_tiehi    L_HI = 1                                         sg13g2_tiehi    54     911.040   2354.940  MX
spare_55_inv_a    Y = !(A)                                         sg13g2_inv_2    55     1091.520  2680.020  MX
spare_55_inv_b    Y = !(A)                                         sg13g2_inv_2    55     1093.440  2680.020  MX
spare_55_nand2    Y = !(A & B)                                     sg13g2_nand2_2  55     1095.360  2680.020  MX
spare_55_nor2     Y = !(A | B)                                     sg13g2_nor2_2   55     1098.240  2680.020  MX
spare_55_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  55     1101.120  2680.020  MX
spare_55_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  55     1104.960  2680.020  MX
spare_55_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   55     1107.360  2680.020  MX
spare_55_xor2     X = (A ^ B)                                      sg13g2_xor2_1   55     1087.200  2676.240  R0
spare_55_buf      X = A                                            sg13g2_buf_4    55     1091.040  2676.240  R0
spare_55_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  55     1094.880  2676.240  R0
spare_55_tielo_0  L_LO = 0                                         sg13g2_tielo    55     1087.680  2680.020  MX
spare_55_tielo_1  L_LO = 0                                         sg13g2_tielo    55     1089.600  2680.020  MX
spare_55_tielo_2  L_LO = 0                                         sg13g2_tielo    55     1108.800  2676.240  R0
spare_55_tiehi    L_HI = 1                                         sg13g2_tiehi    55     1110.720  2676.240  R0
spare_56_inv_a    Y = !(A)                                         sg13g2_inv_2    56     2310.720  1115.100  MX
spare_56_inv_b    Y = !(A)                                         sg13g2_inv_2    56     2315.520  1096.200  R0
spare_56_nand2    Y = !(A & B)                                     sg13g2_nand2_2  56     2316.960  1111.320  R0
spare_56_nor2     Y = !(A | B)                                     sg13g2_nor2_2   56     2322.720  1107.540  MX
spare_56_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  56     2321.280  1099.980  MX
spare_56_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  56     2325.120  1099.980  MX
spare_56_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   56     2327.520  1099.980  MX
spare_56_xor2     X = (A ^ B)                                      sg13g2_xor2_1   56     2299.680  1092.420  MX
spare_56_buf      X = A                                            sg13g2_buf_4    56     2311.200  1107.540  MX
spare_56_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  56     2315.040  1092.420  MX
spare_56_tielo_0  L_LO = 0                                         sg13g2_tielo    56     2303.520  1107.540  MX
spare_56_tielo_1  L_LO = 0                                         sg13g2_tielo    56     2305.440  1103.760  R0
spare_56_tielo_2  L_LO = 0                                         sg13g2_tielo    56     2341.920  1115.100  MX
spare_56_tiehi    L_HI = 1                                         sg13g2_tiehi    56     2343.840  1115.100  MX
spare_57_inv_a    Y = !(A)                                         sg13g2_inv_2    57     1851.360  2419.200  R0
spare_57_inv_b    Y = !(A)                                         sg13g2_inv_2    57     1853.280  2419.200  R0
spare_57_nand2    Y = !(A & B)                                     sg13g2_nand2_2  57     1855.200  2419.200  R0
spare_57_nor2     Y = !(A | B)                                     sg13g2_nor2_2   57     1858.080  2419.200  R0
spare_57_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  57     1860.960  2419.200  R0
spare_57_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  57     1864.800  2419.200  R0
spare_57_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   57     1867.200  2419.200  R0
spare_57_xor2     X = (A ^ B)                                      sg13g2_xor2_1   57     1847.520  2415.420  MX
spare_57_buf      X = A                                            sg13g2_buf_4    57     1851.360  2415.420  MX
spare_57_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  57     1855.200  2415.420  MX
spare_57_tielo_0  L_LO = 0                                         sg13g2_tielo    57     1847.520  2419.200  R0
spare_57_tielo_1  L_LO = 0                                         sg13g2_tielo    57     1849.440  2419.200  R0
spare_57_tielo_2  L_LO = 0                                         sg13g2_tielo    57     1869.120  2415.420  MX
spare_57_tiehi    L_HI = 1                                         sg13g2_tiehi    57     1871.040  2415.420  MX
spare_58_inv_a    Y = !(A)                                         sg13g2_inv_2    58     2311.200  1833.300  MX
spare_58_inv_b    Y = !(A)                                         sg13g2_inv_2    58     2315.520  1844.640  R0
spare_58_nand2    Y = !(A & B)                                     sg13g2_nand2_2  58     2317.440  1840.860  MX
spare_58_nor2     Y = !(A | B)                                     sg13g2_nor2_2   58     2318.400  1844.640  R0
spare_58_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  58     2321.280  1840.860  MX
spare_58_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  58     2325.120  1829.520  R0
spare_58_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   58     2327.520  1840.860  MX
spare_58_xor2     X = (A ^ B)                                      sg13g2_xor2_1   58     2307.360  1833.300  MX
spare_58_buf      X = A                                            sg13g2_buf_4    58     2311.200  1829.520  R0
spare_58_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  58     2315.040  1837.080  R0
spare_58_tielo_0  L_LO = 0                                         sg13g2_tielo    58     2313.600  1844.640  R0
spare_58_tielo_1  L_LO = 0                                         sg13g2_tielo    58     2321.280  1844.640  R0
spare_58_tielo_2  L_LO = 0                                         sg13g2_tielo    58     2328.960  1837.080  R0
spare_58_tiehi    L_HI = 1                                         sg13g2_tiehi    58     2330.880  1837.080  R0
spare_59_inv_a    Y = !(A)                                         sg13g2_inv_2    59     1891.680  2086.560  R0
spare_59_inv_b    Y = !(A)                                         sg13g2_inv_2    59     1893.600  2086.560  R0
spare_59_nand2    Y = !(A & B)                                     sg13g2_nand2_2  59     1895.520  2086.560  R0
spare_59_nor2     Y = !(A | B)                                     sg13g2_nor2_2   59     1898.400  2086.560  R0
spare_59_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  59     1901.280  2079.000  R0
spare_59_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  59     1905.120  2079.000  R0
spare_59_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   59     1907.520  2079.000  R0
spare_59_xor2     X = (A ^ B)                                      sg13g2_xor2_1   59     1887.360  2075.220  MX
spare_59_buf      X = A                                            sg13g2_buf_4    59     1891.200  2075.220  MX
spare_59_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  59     1895.040  2075.220  MX
spare_59_tielo_0  L_LO = 0                                         sg13g2_tielo    59     1885.440  2075.220  MX
spare_59_tielo_1  L_LO = 0                                         sg13g2_tielo    59     1882.560  2079.000  R0
spare_59_tielo_2  L_LO = 0                                         sg13g2_tielo    59     1905.600  2082.780  MX
spare_59_tiehi    L_HI = 1                                         sg13g2_tiehi    59     1918.560  2075.220  MX
spare_60_inv_a    Y = !(A)                                         sg13g2_inv_2    60     2811.360  619.920   R0
spare_60_inv_b    Y = !(A)                                         sg13g2_inv_2    60     2813.280  619.920   R0
spare_60_nand2    Y = !(A & B)                                     sg13g2_nand2_2  60     2815.200  619.920   R0
spare_60_nor2     Y = !(A | B)                                     sg13g2_nor2_2   60     2818.080  619.920   R0
spare_60_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  60     2820.960  619.920   R0
spare_60_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  60     2824.800  619.920   R0
spare_60_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   60     2827.200  619.920   R0
spare_60_xor2     X = (A ^ B)                                      sg13g2_xor2_1   60     2807.520  616.140   MX
spare_60_buf      X = A                                            sg13g2_buf_4    60     2811.360  616.140   MX
spare_60_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  60     2815.200  616.140   MX
spare_60_tielo_0  L_LO = 0                                         sg13g2_tielo    60     2807.520  619.920   R0
spare_60_tielo_1  L_LO = 0                                         sg13g2_tielo    60     2809.440  619.920   R0
spare_60_tielo_2  L_LO = 0                                         sg13g2_tielo    60     2829.120  616.140   MX
spare_60_tiehi    L_HI = 1                                         sg13g2_tiehi    60     2831.040  616.140   MX
spare_61_inv_a    Y = !(A)                                         sg13g2_inv_2    61     1010.400  1118.880  R0
spare_61_inv_b    Y = !(A)                                         sg13g2_inv_2    61     1012.320  1118.880  R0
spare_61_nand2    Y = !(A & B)                                     sg13g2_nand2_2  61     1014.240  1118.880  R0
spare_61_nor2     Y = !(A | B)                                     sg13g2_nor2_2   61     1018.080  1122.660  MX
spare_61_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  61     1020.960  1118.880  R0
spare_61_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  61     1024.800  1118.880  R0
spare_61_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   61     1027.200  1118.880  R0
spare_61_xor2     X = (A ^ B)                                      sg13g2_xor2_1   61     1007.520  1115.100  MX
spare_61_buf      X = A                                            sg13g2_buf_4    61     1011.360  1115.100  MX
spare_61_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  61     1015.200  1115.100  MX
spare_61_tielo_0  L_LO = 0                                         sg13g2_tielo    61     1006.560  1118.880  R0
spare_61_tielo_1  L_LO = 0                                         sg13g2_tielo    61     1008.480  1118.880  R0
spare_61_tielo_2  L_LO = 0                                         sg13g2_tielo    61     1029.120  1115.100  MX
spare_61_tiehi    L_HI = 1                                         sg13g2_tiehi    61     1031.040  1115.100  MX
spare_62_inv_a    Y = !(A)                                         sg13g2_inv_2    62     2109.120  1103.760  R0
spare_62_inv_b    Y = !(A)                                         sg13g2_inv_2    62     2100.480  1107.540  MX
spare_62_nand2    Y = !(A & B)                                     sg13g2_nand2_2  62     2091.840  1103.760  R0
spare_62_nor2     Y = !(A | B)                                     sg13g2_nor2_2   62     2098.560  1103.760  R0
spare_62_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  62     2100.960  1099.980  MX
spare_62_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  62     2104.800  1099.980  MX
spare_62_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   62     2107.200  1099.980  MX
spare_62_xor2     X = (A ^ B)                                      sg13g2_xor2_1   62     2089.920  1096.200  R0
spare_62_buf      X = A                                            sg13g2_buf_4    62     2091.360  1092.420  MX
spare_62_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  62     2095.200  1096.200  R0
spare_62_tielo_0  L_LO = 0                                         sg13g2_tielo    62     2103.360  1103.760  R0
spare_62_tielo_1  L_LO = 0                                         sg13g2_tielo    62     2098.560  1107.540  MX
spare_62_tielo_2  L_LO = 0                                         sg13g2_tielo    62     2125.440  1084.860  MX
spare_62_tiehi    L_HI = 1                                         sg13g2_tiehi    62     2121.120  1099.980  MX
spare_63_inv_a    Y = !(A)                                         sg13g2_inv_2    63     391.680   1901.340  MX
spare_63_inv_b    Y = !(A)                                         sg13g2_inv_2    63     393.600   1901.340  MX
spare_63_nand2    Y = !(A & B)                                     sg13g2_nand2_2  63     395.520   1901.340  MX
spare_63_nor2     Y = !(A | B)                                     sg13g2_nor2_2   63     398.400   1901.340  MX
spare_63_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  63     401.280   1901.340  MX
spare_63_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  63     405.120   1901.340  MX
spare_63_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   63     407.520   1901.340  MX
spare_63_xor2     X = (A ^ B)                                      sg13g2_xor2_1   63     387.360   1897.560  R0
spare_63_buf      X = A                                            sg13g2_buf_4    63     391.200   1897.560  R0
spare_63_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  63     395.040   1897.560  R0
spare_63_tielo_0  L_LO = 0                                         sg13g2_tielo    63     387.840   1901.340  MX
spare_63_tielo_1  L_LO = 0                                         sg13g2_tielo    63     389.760   1901.340  MX
spare_63_tielo_2  L_LO = 0                                         sg13g2_tielo    63     408.960   1897.560  R0
spare_63_tiehi    L_HI = 1                                         sg13g2_tiehi    63     410.880   1897.560  R0
spare_64_inv_a    Y = !(A)                                         sg13g2_inv_2    64     2193.120  1115.100  MX
spare_64_inv_b    Y = !(A)                                         sg13g2_inv_2    64     2194.560  1111.320  R0
spare_64_nand2    Y = !(A & B)                                     sg13g2_nand2_2  64     2195.520  1103.760  R0
spare_64_nor2     Y = !(A | B)                                     sg13g2_nor2_2   64     2192.640  1103.760  R0
spare_64_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  64     2200.800  1103.760  R0
spare_64_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  64     2210.400  1107.540  MX
spare_64_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   64     2208.960  1099.980  MX
spare_64_xor2     X = (A ^ B)                                      sg13g2_xor2_1   64     2187.360  1096.200  R0
spare_64_buf      X = A                                            sg13g2_buf_4    64     2191.200  1099.980  MX
spare_64_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  64     2195.040  1099.980  MX
spare_64_tielo_0  L_LO = 0                                         sg13g2_tielo    64     2181.600  1099.980  MX
spare_64_tielo_1  L_LO = 0                                         sg13g2_tielo    64     2191.200  1115.100  MX
spare_64_tielo_2  L_LO = 0                                         sg13g2_tielo    64     2231.520  1088.640  R0
spare_64_tiehi    L_HI = 1                                         sg13g2_tiehi    64     2233.440  1088.640  R0
spare_65_inv_a    Y = !(A)                                         sg13g2_inv_2    65     2405.280  1118.880  R0
spare_65_inv_b    Y = !(A)                                         sg13g2_inv_2    65     2400.960  1122.660  MX
spare_65_nand2    Y = !(A & B)                                     sg13g2_nand2_2  65     2415.360  1099.980  MX
spare_65_nor2     Y = !(A | B)                                     sg13g2_nor2_2   65     2417.280  1084.860  MX
spare_65_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  65     2423.040  1092.420  MX
spare_65_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  65     2428.800  1096.200  R0
spare_65_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   65     2427.360  1103.760  R0
spare_65_xor2     X = (A ^ B)                                      sg13g2_xor2_1   65     2419.200  1092.420  MX
spare_65_buf      X = A                                            sg13g2_buf_4    65     2415.360  1092.420  MX
spare_65_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  65     2414.880  1096.200  R0
spare_65_tielo_0  L_LO = 0                                         sg13g2_tielo    65     2409.120  1118.880  R0
spare_65_tielo_1  L_LO = 0                                         sg13g2_tielo    65     2411.040  1118.880  R0
spare_65_tielo_2  L_LO = 0                                         sg13g2_tielo    65     2435.520  1088.640  R0
spare_65_tiehi    L_HI = 1                                         sg13g2_tiehi    65     2437.440  1088.640  R0
spare_66_inv_a    Y = !(A)                                         sg13g2_inv_2    66     2811.360  1840.860  MX
spare_66_inv_b    Y = !(A)                                         sg13g2_inv_2    66     2813.280  1840.860  MX
spare_66_nand2    Y = !(A & B)                                     sg13g2_nand2_2  66     2815.200  1840.860  MX
spare_66_nor2     Y = !(A | B)                                     sg13g2_nor2_2   66     2818.080  1840.860  MX
spare_66_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  66     2820.960  1840.860  MX
spare_66_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  66     2824.800  1840.860  MX
spare_66_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   66     2827.200  1840.860  MX
spare_66_xor2     X = (A ^ B)                                      sg13g2_xor2_1   66     2807.520  1837.080  R0
spare_66_buf      X = A                                            sg13g2_buf_4    66     2811.360  1837.080  R0
spare_66_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  66     2815.200  1837.080  R0
spare_66_tielo_0  L_LO = 0                                         sg13g2_tielo    66     2807.520  1840.860  MX
spare_66_tielo_1  L_LO = 0                                         sg13g2_tielo    66     2809.440  1840.860  MX
spare_66_tielo_2  L_LO = 0                                         sg13g2_tielo    66     2829.120  1837.080  R0
spare_66_tiehi    L_HI = 1                                         sg13g2_tiehi    66     2831.040  1837.080  R0
spare_67_inv_a    Y = !(A)                                         sg13g2_inv_2    67     671.520   1118.880  R0
spare_67_inv_b    Y = !(A)                                         sg13g2_inv_2    67     673.440   1118.880  R0
spare_67_nand2    Y = !(A & B)                                     sg13g2_nand2_2  67     675.360   1118.880  R0
spare_67_nor2     Y = !(A | B)                                     sg13g2_nor2_2   67     678.240   1118.880  R0
spare_67_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  67     681.120   1118.880  R0
spare_67_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  67     684.960   1118.880  R0
spare_67_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   67     687.360   1118.880  R0
spare_67_xor2     X = (A ^ B)                                      sg13g2_xor2_1   67     667.200   1115.100  MX
spare_67_buf      X = A                                            sg13g2_buf_4    67     671.040   1115.100  MX
spare_67_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  67     674.880   1115.100  MX
spare_67_tielo_0  L_LO = 0                                         sg13g2_tielo    67     667.680   1118.880  R0
spare_67_tielo_1  L_LO = 0                                         sg13g2_tielo    67     669.600   1118.880  R0
spare_67_tielo_2  L_LO = 0                                         sg13g2_tielo    67     688.800   1115.100  MX
spare_67_tiehi    L_HI = 1                                         sg13g2_tiehi    67     690.720   1115.100  MX
spare_68_inv_a    Y = !(A)                                         sg13g2_inv_2    68     2020.800  1273.860  MX
spare_68_inv_b    Y = !(A)                                         sg13g2_inv_2    68     2041.920  1273.860  MX
spare_68_nand2    Y = !(A & B)                                     sg13g2_nand2_2  68     2032.320  1285.200  R0
spare_68_nor2     Y = !(A | B)                                     sg13g2_nor2_2   68     2040.000  1277.640  R0
spare_68_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  68     2047.680  1285.200  R0
spare_68_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  68     2051.520  1285.200  R0
spare_68_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   68     2049.120  1281.420  MX
spare_68_xor2     X = (A ^ B)                                      sg13g2_xor2_1   68     2027.520  1277.640  R0
spare_68_buf      X = A                                            sg13g2_buf_4    68     2031.360  1277.640  R0
spare_68_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  68     2035.200  1281.420  MX
spare_68_tielo_0  L_LO = 0                                         sg13g2_tielo    68     2012.640  1281.420  MX
spare_68_tielo_1  L_LO = 0                                         sg13g2_tielo    68     2017.920  1277.640  R0
spare_68_tielo_2  L_LO = 0                                         sg13g2_tielo    68     2045.760  1273.860  MX
spare_68_tiehi    L_HI = 1                                         sg13g2_tiehi    68     2054.400  1281.420  MX
spare_69_inv_a    Y = !(A)                                         sg13g2_inv_2    69     851.520   1980.720  R0
spare_69_inv_b    Y = !(A)                                         sg13g2_inv_2    69     853.440   1980.720  R0
spare_69_nand2    Y = !(A & B)                                     sg13g2_nand2_2  69     855.360   1980.720  R0
spare_69_nor2     Y = !(A | B)                                     sg13g2_nor2_2   69     858.240   1980.720  R0
spare_69_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  69     861.120   1980.720  R0
spare_69_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  69     864.960   1980.720  R0
spare_69_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   69     867.360   1980.720  R0
spare_69_xor2     X = (A ^ B)                                      sg13g2_xor2_1   69     847.200   1976.940  MX
spare_69_buf      X = A                                            sg13g2_buf_4    69     851.040   1976.940  MX
spare_69_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  69     854.880   1976.940  MX
spare_69_tielo_0  L_LO = 0                                         sg13g2_tielo    69     847.680   1980.720  R0
spare_69_tielo_1  L_LO = 0                                         sg13g2_tielo    69     849.600   1980.720  R0
spare_69_tielo_2  L_LO = 0                                         sg13g2_tielo    69     868.800   1976.940  MX
spare_69_tiehi    L_HI = 1                                         sg13g2_tiehi    69     870.720   1976.940  MX
spare_70_inv_a    Y = !(A)                                         sg13g2_inv_2    70     2421.600  1976.940  MX
spare_70_inv_b    Y = !(A)                                         sg13g2_inv_2    70     2394.240  1920.240  R0
spare_70_nand2    Y = !(A & B)                                     sg13g2_nand2_2  70     2395.200  1988.280  R0
spare_70_nor2     Y = !(A | B)                                     sg13g2_nor2_2   70     2385.120  1980.720  R0
spare_70_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  70     2400.960  1988.280  R0
spare_70_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  70     2403.840  1992.060  MX
spare_70_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   70     2406.240  1988.280  R0
spare_70_xor2     X = (A ^ B)                                      sg13g2_xor2_1   70     2388.000  1976.940  MX
spare_70_buf      X = A                                            sg13g2_buf_4    70     2391.840  1976.940  MX
spare_70_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  70     2395.200  1973.160  R0
spare_70_tielo_0  L_LO = 0                                         sg13g2_tielo    70     2380.800  1992.060  MX
spare_70_tielo_1  L_LO = 0                                         sg13g2_tielo    70     2411.040  1973.160  R0
spare_70_tielo_2  L_LO = 0                                         sg13g2_tielo    70     2438.400  1984.500  MX
spare_70_tiehi    L_HI = 1                                         sg13g2_tiehi    70     2451.360  1973.160  R0
spare_71_inv_a    Y = !(A)                                         sg13g2_inv_2    71     1611.360  2181.060  MX
spare_71_inv_b    Y = !(A)                                         sg13g2_inv_2    71     1613.280  2181.060  MX
spare_71_nand2    Y = !(A & B)                                     sg13g2_nand2_2  71     1615.200  2181.060  MX
spare_71_nor2     Y = !(A | B)                                     sg13g2_nor2_2   71     1618.080  2181.060  MX
spare_71_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  71     1620.960  2181.060  MX
spare_71_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  71     1624.800  2181.060  MX
spare_71_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   71     1627.200  2181.060  MX
spare_71_xor2     X = (A ^ B)                                      sg13g2_xor2_1   71     1607.520  2177.280  R0
spare_71_buf      X = A                                            sg13g2_buf_4    71     1611.360  2177.280  R0
spare_71_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  71     1615.200  2177.280  R0
spare_71_tielo_0  L_LO = 0                                         sg13g2_tielo    71     1607.520  2181.060  MX
spare_71_tielo_1  L_LO = 0                                         sg13g2_tielo    71     1609.440  2181.060  MX
spare_71_tielo_2  L_LO = 0                                         sg13g2_tielo    71     1629.120  2177.280  R0
spare_71_tiehi    L_HI = 1                                         sg13g2_tiehi    71     1631.040  2177.280  R0
spare_72_inv_a    Y = !(A)                                         sg13g2_inv_2    72     1271.520  2358.720  R0
spare_72_inv_b    Y = !(A)                                         sg13g2_inv_2    72     1273.440  2358.720  R0
spare_72_nand2    Y = !(A & B)                                     sg13g2_nand2_2  72     1275.360  2358.720  R0
spare_72_nor2     Y = !(A | B)                                     sg13g2_nor2_2   72     1278.240  2358.720  R0
spare_72_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  72     1281.120  2358.720  R0
spare_72_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  72     1284.960  2358.720  R0
spare_72_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   72     1287.360  2358.720  R0
spare_72_xor2     X = (A ^ B)                                      sg13g2_xor2_1   72     1267.200  2354.940  MX
spare_72_buf      X = A                                            sg13g2_buf_4    72     1271.040  2354.940  MX
spare_72_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  72     1274.880  2354.940  MX
spare_72_tielo_0  L_LO = 0                                         sg13g2_tielo    72     1267.680  2358.720  R0
spare_72_tielo_1  L_LO = 0                                         sg13g2_tielo    72     1269.600  2358.720  R0
spare_72_tielo_2  L_LO = 0                                         sg13g2_tielo    72     1288.800  2354.940  MX
spare_72_tiehi    L_HI = 1                                         sg13g2_tiehi    72     1290.720  2354.940  MX
spare_73_inv_a    Y = !(A)                                         sg13g2_inv_2    73     711.360   2680.020  MX
spare_73_inv_b    Y = !(A)                                         sg13g2_inv_2    73     713.280   2680.020  MX
spare_73_nand2    Y = !(A & B)                                     sg13g2_nand2_2  73     715.200   2680.020  MX
spare_73_nor2     Y = !(A | B)                                     sg13g2_nor2_2   73     718.080   2680.020  MX
spare_73_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  73     720.960   2680.020  MX
spare_73_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  73     724.800   2680.020  MX
spare_73_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   73     727.200   2680.020  MX
spare_73_xor2     X = (A ^ B)                                      sg13g2_xor2_1   73     707.520   2676.240  R0
spare_73_buf      X = A                                            sg13g2_buf_4    73     711.360   2676.240  R0
spare_73_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  73     715.200   2676.240  R0
spare_73_tielo_0  L_LO = 0                                         sg13g2_tielo    73     707.520   2680.020  MX
spare_73_tielo_1  L_LO = 0                                         sg13g2_tielo    73     709.440   2680.020  MX
spare_73_tielo_2  L_LO = 0                                         sg13g2_tielo    73     729.120   2676.240  R0
spare_73_tiehi    L_HI = 1                                         sg13g2_tiehi    73     731.040   2676.240  R0
spare_74_inv_a    Y = !(A)                                         sg13g2_inv_2    74     2471.520  400.680   R0
spare_74_inv_b    Y = !(A)                                         sg13g2_inv_2    74     2473.440  400.680   R0
spare_74_nand2    Y = !(A & B)                                     sg13g2_nand2_2  74     2475.360  400.680   R0
spare_74_nor2     Y = !(A | B)                                     sg13g2_nor2_2   74     2478.240  400.680   R0
spare_74_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  74     2481.120  400.680   R0
spare_74_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  74     2484.960  400.680   R0
spare_74_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   74     2487.360  400.680   R0
spare_74_xor2     X = (A ^ B)                                      sg13g2_xor2_1   74     2467.200  396.900   MX
spare_74_buf      X = A                                            sg13g2_buf_4    74     2471.040  396.900   MX
spare_74_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  74     2474.880  396.900   MX
spare_74_tielo_0  L_LO = 0                                         sg13g2_tielo    74     2467.680  400.680   R0
spare_74_tielo_1  L_LO = 0                                         sg13g2_tielo    74     2469.600  400.680   R0
spare_74_tielo_2  L_LO = 0                                         sg13g2_tielo    74     2488.800  396.900   MX
spare_74_tiehi    L_HI = 1                                         sg13g2_tiehi    74     2490.720  396.900   MX
spare_75_inv_a    Y = !(A)                                         sg13g2_inv_2    75     1231.680  400.680   R0
spare_75_inv_b    Y = !(A)                                         sg13g2_inv_2    75     1233.600  400.680   R0
spare_75_nand2    Y = !(A & B)                                     sg13g2_nand2_2  75     1235.520  400.680   R0
spare_75_nor2     Y = !(A | B)                                     sg13g2_nor2_2   75     1238.400  400.680   R0
spare_75_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  75     1241.280  400.680   R0
spare_75_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  75     1245.120  400.680   R0
spare_75_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   75     1247.520  400.680   R0
spare_75_xor2     X = (A ^ B)                                      sg13g2_xor2_1   75     1227.360  396.900   MX
spare_75_buf      X = A                                            sg13g2_buf_4    75     1231.200  396.900   MX
spare_75_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  75     1235.040  396.900   MX
spare_75_tielo_0  L_LO = 0                                         sg13g2_tielo    75     1227.840  400.680   R0
spare_75_tielo_1  L_LO = 0                                         sg13g2_tielo    75     1229.760  400.680   R0
spare_75_tielo_2  L_LO = 0                                         sg13g2_tielo    75     1248.960  396.900   MX
spare_75_tiehi    L_HI = 1                                         sg13g2_tiehi    75     1250.880  396.900   MX
spare_76_inv_a    Y = !(A)                                         sg13g2_inv_2    76     2478.240  1111.320  R0
spare_76_inv_b    Y = !(A)                                         sg13g2_inv_2    76     2473.440  1111.320  R0
spare_76_nand2    Y = !(A & B)                                     sg13g2_nand2_2  76     2475.360  1111.320  R0
spare_76_nor2     Y = !(A | B)                                     sg13g2_nor2_2   76     2484.960  1103.760  R0
spare_76_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  76     2481.120  1103.760  R0
spare_76_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  76     2484.960  1096.200  R0
spare_76_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   76     2487.360  1096.200  R0
spare_76_xor2     X = (A ^ B)                                      sg13g2_xor2_1   76     2467.200  1103.760  R0
spare_76_buf      X = A                                            sg13g2_buf_4    76     2471.040  1103.760  R0
spare_76_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  76     2474.880  1099.980  MX
spare_76_tielo_0  L_LO = 0                                         sg13g2_tielo    76     2469.600  1111.320  R0
spare_76_tielo_1  L_LO = 0                                         sg13g2_tielo    76     2471.520  1111.320  R0
spare_76_tielo_2  L_LO = 0                                         sg13g2_tielo    76     2492.640  1096.200  R0
spare_76_tiehi    L_HI = 1                                         sg13g2_tiehi    76     2499.360  1096.200  R0
spare_77_inv_a    Y = !(A)                                         sg13g2_inv_2    77     1971.360  2358.720  R0
spare_77_inv_b    Y = !(A)                                         sg13g2_inv_2    77     1973.280  2358.720  R0
spare_77_nand2    Y = !(A & B)                                     sg13g2_nand2_2  77     1975.200  2358.720  R0
spare_77_nor2     Y = !(A | B)                                     sg13g2_nor2_2   77     1978.080  2358.720  R0
spare_77_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  77     1980.960  2358.720  R0
spare_77_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  77     1984.800  2358.720  R0
spare_77_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   77     1987.200  2358.720  R0
spare_77_xor2     X = (A ^ B)                                      sg13g2_xor2_1   77     1967.520  2354.940  MX
spare_77_buf      X = A                                            sg13g2_buf_4    77     1971.360  2354.940  MX
spare_77_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  77     1975.200  2354.940  MX
spare_77_tielo_0  L_LO = 0                                         sg13g2_tielo    77     1967.520  2358.720  R0
spare_77_tielo_1  L_LO = 0                                         sg13g2_tielo    77     1969.440  2358.720  R0
spare_77_tielo_2  L_LO = 0                                         sg13g2_tielo    77     1989.120  2354.940  MX
spare_77_tiehi    L_HI = 1                                         sg13g2_tiehi    77     1991.040  2354.940  MX
spare_78_inv_a    Y = !(A)                                         sg13g2_inv_2    78     391.680   2419.200  R0
spare_78_inv_b    Y = !(A)                                         sg13g2_inv_2    78     393.600   2419.200  R0
spare_78_nand2    Y = !(A & B)                                     sg13g2_nand2_2  78     395.520   2419.200  R0
spare_78_nor2     Y = !(A | B)                                     sg13g2_nor2_2   78     398.400   2419.200  R0
spare_78_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  78     401.280   2419.200  R0
spare_78_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  78     405.120   2419.200  R0
spare_78_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   78     407.520   2419.200  R0
spare_78_xor2     X = (A ^ B)                                      sg13g2_xor2_1   78     387.360   2415.420  MX
spare_78_buf      X = A                                            sg13g2_buf_4    78     391.200   2415.420  MX
spare_78_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  78     395.040   2415.420  MX
spare_78_tielo_0  L_LO = 0                                         sg13g2_tielo    78     387.840   2419.200  R0
spare_78_tielo_1  L_LO = 0                                         sg13g2_tielo    78     389.760   2419.200  R0
spare_78_tielo_2  L_LO = 0                                         sg13g2_tielo    78     408.960   2415.420  MX
spare_78_tiehi    L_HI = 1                                         sg13g2_tiehi    78     410.880   2415.420  MX
spare_79_inv_a    Y = !(A)                                         sg13g2_inv_2    79     391.680   400.680   R0
spare_79_inv_b    Y = !(A)                                         sg13g2_inv_2    79     393.600   400.680   R0
spare_79_nand2    Y = !(A & B)                                     sg13g2_nand2_2  79     395.520   400.680   R0
spare_79_nor2     Y = !(A | B)                                     sg13g2_nor2_2   79     398.400   400.680   R0
spare_79_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  79     401.280   400.680   R0
spare_79_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  79     405.120   400.680   R0
spare_79_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   79     407.520   400.680   R0
spare_79_xor2     X = (A ^ B)                                      sg13g2_xor2_1   79     387.360   396.900   MX
spare_79_buf      X = A                                            sg13g2_buf_4    79     391.200   396.900   MX
spare_79_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  79     395.040   396.900   MX
spare_79_tielo_0  L_LO = 0                                         sg13g2_tielo    79     387.840   400.680   R0
spare_79_tielo_1  L_LO = 0                                         sg13g2_tielo    79     389.760   400.680   R0
spare_79_tielo_2  L_LO = 0                                         sg13g2_tielo    79     408.960   396.900   MX
spare_79_tiehi    L_HI = 1                                         sg13g2_tiehi    79     410.880   396.900   MX
spare_80_inv_a    Y = !(A)                                         sg13g2_inv_2    80     2215.200  1115.100  MX
spare_80_inv_b    Y = !(A)                                         sg13g2_inv_2    80     2217.120  1115.100  MX
spare_80_nand2    Y = !(A & B)                                     sg13g2_nand2_2  80     2215.200  1107.540  MX
spare_80_nor2     Y = !(A | B)                                     sg13g2_nor2_2   80     2218.080  1107.540  MX
spare_80_aoi21    Y = !((A1 & A2) | B1)                            sg13g2_a21oi_2  80     2220.960  1107.540  MX
spare_80_oai21    Y = !((A1 | A2) & B1)                            sg13g2_o21ai_1  80     2224.800  1107.540  MX
spare_80_mux2     X = (!S & A0) | (S & A1)                         sg13g2_mux2_2   80     2227.200  1103.760  R0
spare_80_xor2     X = (A ^ B)                                      sg13g2_xor2_1   80     2208.480  1088.640  R0
spare_80_buf      X = A                                            sg13g2_buf_4    80     2214.240  1084.860  MX
spare_80_dff      Q = D at rising CLK, 0 while !RESET_B, Q_N = !Q  sg13g2_dfrbp_1  80     2215.200  1092.420  MX
spare_80_tielo_0  L_LO = 0                                         sg13g2_tielo    80     2205.600  1118.880  R0
spare_80_tielo_1  L_LO = 0                                         sg13g2_tielo    80     2209.920  1122.660  MX
spare_80_tielo_2  L_LO = 0                                         sg13g2_tielo    80     2229.120  1092.420  MX
spare_80_tiehi    L_HI = 1                                         sg13g2_tiehi    80     2233.440  1096.200  R0
================  ===============================================  ==============  =====  ========  ========  ===========
