.. ============================================================================
.. pinout.rst  Zydeco-PSQ pad list, generated
.. ============================================================================

=====================
Zydeco-PSQ pad list
=====================

This list is generated from the final layout database by scripts/pinout.tcl
and must not be edited by hand. The die is 3240 x 3240 um and holds 98 pads,
30 on the west side, 28 on the south, 22 on the east and 18 on the north. Pads
are numbered counter-clockwise as seen from above, from the north-west corner:
pad 1 is the northernmost pad of the west side, and the count runs down the
west side, east along the south side, up the east side and west along the
north side. Coordinates are the centres of the 70 um bond pads, from the
lower-left corner of the die. The sites marked notch face the empty north-east
corner of the core and carry I/O supply only.

The test roles follow the Zydeco-PSQ specification, sections 8 and 9. Each
chain's scan pads are traced in this database to flip-flops on the chain's
clock. A pad marked not used has no role in that mode, although an output may
still toggle.

The pads are listed below.

===  =======================  ===============  =========  ===================  ============  ======  ======  ==========================  =========================
No.  Pad instance             Signal           Direction  Pad cell             Side          X um    Y um    Shift                       Memory BIST
===  =======================  ===============  =========  ===================  ============  ======  ======  ==========================  =========================
1    g_vec_out[39].u_pad      vec_out[39]      output     sg13g2_IOPadOut16mA  west          105.0   2876.0  not used                    idle vector, 0
2    g_vec_out[38].u_pad      vec_out[38]      output     sg13g2_IOPadOut16mA  west          105.0   2790.0  not used                    idle vector, 0
3    g_vec_out[37].u_pad      vec_out[37]      output     sg13g2_IOPadOut16mA  west          105.0   2703.0  not used                    idle vector, 0
4    g_vec_out[36].u_pad      vec_out[36]      output     sg13g2_IOPadOut16mA  west          105.0   2616.0  not used                    idle vector, 0
5    u_pad_iovss_west_1       IOVSS            ground     sg13g2_IOPadIOVss    west          105.0   2530.0  supply                      supply
6    u_pad_iovdd_west_1       IOVDD            power      sg13g2_IOPadIOVdd    west          105.0   2443.0  supply                      supply
7    g_vec_out[35].u_pad      vec_out[35]      output     sg13g2_IOPadOut16mA  west          105.0   2356.0  not used                    idle vector, 1
8    g_vec_out[34].u_pad      vec_out[34]      output     sg13g2_IOPadOut16mA  west          105.0   2270.0  not used                    idle vector, 1
9    g_vec_out[33].u_pad      vec_out[33]      output     sg13g2_IOPadOut16mA  west          105.0   2183.0  not used                    idle vector, 1
10   g_vec_out[32].u_pad      vec_out[32]      output     sg13g2_IOPadOut16mA  west          105.0   2096.0  not used                    idle vector, 1
11   u_pad_vss_west_1         VSS              ground     sg13g2_IOPadVss      west          105.0   2010.0  supply                      supply
12   u_pad_vdd_west_1         VDD              power      sg13g2_IOPadVdd      west          105.0   1923.0  supply                      supply
13   g_vec_out[31].u_pad      vec_out[31]      output     sg13g2_IOPadOut16mA  west          105.0   1836.0  not used                    idle vector, 1
14   g_vec_out[30].u_pad      vec_out[30]      output     sg13g2_IOPadOut16mA  west          105.0   1750.0  not used                    idle vector, 1
15   g_vec_out[29].u_pad      vec_out[29]      output     sg13g2_IOPadOut16mA  west          105.0   1663.0  not used                    idle vector, 1
16   g_vec_out[28].u_pad      vec_out[28]      output     sg13g2_IOPadOut16mA  west          105.0   1576.0  not used                    idle vector, 1
17   g_vec_out[27].u_pad      vec_out[27]      output     sg13g2_IOPadOut16mA  west          105.0   1490.0  not used                    idle vector, 1
18   u_pad_vclk               vclk             input      sg13g2_IOPadIn       west          105.0   1403.0  shift clock, chains 0 to 7  BIST clock, 90 MHz
19   g_vec_out[26].u_pad      vec_out[26]      output     sg13g2_IOPadOut16mA  west          105.0   1316.0  not used                    idle vector, 1
20   u_pad_vss_west_0         VSS              ground     sg13g2_IOPadVss      west          105.0   1230.0  supply                      supply
21   u_pad_vdd_west_0         VDD              power      sg13g2_IOPadVdd      west          105.0   1143.0  supply                      supply
22   g_vec_out[25].u_pad      vec_out[25]      output     sg13g2_IOPadOut16mA  west          105.0   1056.0  not used                    idle vector, 1
23   g_vec_out[24].u_pad      vec_out[24]      output     sg13g2_IOPadOut16mA  west          105.0   970.0   not used                    idle vector, 1
24   g_vec_out[23].u_pad      vec_out[23]      output     sg13g2_IOPadOut16mA  west          105.0   883.0   not used                    idle vector, 1
25   u_pad_iovss_west_0       IOVSS            ground     sg13g2_IOPadIOVss    west          105.0   796.0   supply                      supply
26   u_pad_iovdd_west_0       IOVDD            power      sg13g2_IOPadIOVdd    west          105.0   710.0   supply                      supply
27   g_vec_out[22].u_pad      vec_out[22]      output     sg13g2_IOPadOut16mA  west          105.0   623.0   not used                    idle vector, 1
28   g_vec_out[21].u_pad      vec_out[21]      output     sg13g2_IOPadOut16mA  west          105.0   536.0   not used                    idle vector, 1
29   g_vec_out[20].u_pad      vec_out[20]      output     sg13g2_IOPadOut16mA  west          105.0   450.0   not used                    idle vector, 1
30   u_pad_vec_clk_out        vec_clk_out      output     sg13g2_IOPadOut16mA  west          105.0   363.0   forwarded vclk              forwarded vclk
31   g_vec_out[0].u_pad       vec_out[0]       output     sg13g2_IOPadOut16mA  south         366.0   105.0   scan out, chain 0           idle vector, 1
32   g_vec_out[1].u_pad       vec_out[1]       output     sg13g2_IOPadOut16mA  south         459.0   105.0   scan out, chain 1           idle vector, 1
33   g_vec_out[2].u_pad       vec_out[2]       output     sg13g2_IOPadOut16mA  south         552.0   105.0   scan out, chain 2           idle vector, 1
34   u_pad_iovdd_south_0      IOVDD            power      sg13g2_IOPadIOVdd    south         645.0   105.0   supply                      supply
35   u_pad_iovss_south_0      IOVSS            ground     sg13g2_IOPadIOVss    south         737.0   105.0   supply                      supply
36   g_vec_out[3].u_pad       vec_out[3]       output     sg13g2_IOPadOut16mA  south         830.0   105.0   scan out, chain 3           idle vector, 1
37   g_vec_out[4].u_pad       vec_out[4]       output     sg13g2_IOPadOut16mA  south         923.0   105.0   scan out, chain 4           idle vector, 1
38   g_vec_out[5].u_pad       vec_out[5]       output     sg13g2_IOPadOut16mA  south         1016.0  105.0   scan out, chain 5           idle vector, 1
39   g_vec_out[6].u_pad       vec_out[6]       output     sg13g2_IOPadOut16mA  south         1109.0  105.0   scan out, chain 6           idle vector, 1
40   u_pad_vdd_south_0        VDD              power      sg13g2_IOPadVdd      south         1202.0  105.0   supply                      supply
41   u_pad_vss_south_0        VSS              ground     sg13g2_IOPadVss      south         1295.0  105.0   supply                      supply
42   g_vec_out[7].u_pad       vec_out[7]       output     sg13g2_IOPadOut16mA  south         1387.0  105.0   scan out, chain 7           idle vector, 1
43   g_vec_out[8].u_pad       vec_out[8]       output     sg13g2_IOPadOut16mA  south         1480.0  105.0   scan out, chain 8           idle vector, 1
44   g_vec_out[9].u_pad       vec_out[9]       output     sg13g2_IOPadOut16mA  south         1573.0  105.0   not used                    idle vector, 1
45   g_vec_out[10].u_pad      vec_out[10]      output     sg13g2_IOPadOut16mA  south         1666.0  105.0   not used                    idle vector, 1
46   g_vec_out[11].u_pad      vec_out[11]      output     sg13g2_IOPadOut16mA  south         1759.0  105.0   not used                    idle vector, 1
47   g_vec_out[12].u_pad      vec_out[12]      output     sg13g2_IOPadOut16mA  south         1852.0  105.0   not used                    idle vector, 1
48   u_pad_vdd_south_1        VDD              power      sg13g2_IOPadVdd      south         1945.0  105.0   supply                      supply
49   u_pad_vss_south_1        VSS              ground     sg13g2_IOPadVss      south         2037.0  105.0   supply                      supply
50   g_vec_out[13].u_pad      vec_out[13]      output     sg13g2_IOPadOut16mA  south         2130.0  105.0   not used                    idle vector, 1
51   g_vec_out[14].u_pad      vec_out[14]      output     sg13g2_IOPadOut16mA  south         2223.0  105.0   not used                    idle vector, 1
52   g_vec_out[15].u_pad      vec_out[15]      output     sg13g2_IOPadOut16mA  south         2316.0  105.0   not used                    idle vector, 1
53   g_vec_out[16].u_pad      vec_out[16]      output     sg13g2_IOPadOut16mA  south         2409.0  105.0   not used                    idle vector, 1
54   u_pad_iovdd_south_1      IOVDD            power      sg13g2_IOPadIOVdd    south         2502.0  105.0   supply                      supply
55   u_pad_iovss_south_1      IOVSS            ground     sg13g2_IOPadIOVss    south         2595.0  105.0   supply                      supply
56   g_vec_out[17].u_pad      vec_out[17]      output     sg13g2_IOPadOut16mA  south         2687.0  105.0   not used                    idle vector, 1
57   g_vec_out[18].u_pad      vec_out[18]      output     sg13g2_IOPadOut16mA  south         2780.0  105.0   not used                    idle vector, 1
58   g_vec_out[19].u_pad      vec_out[19]      output     sg13g2_IOPadOut16mA  south         2873.0  105.0   not used                    idle vector, 1
59   u_pad_stat_run           stat_run         output     sg13g2_IOPadOut16mA  east          3135.0  362.0   not used                    low, sequencer halted
60   u_pad_stat_fail          stat_fail        output     sg13g2_IOPadOut16mA  east          3135.0  448.0   not used                    not used
61   u_pad_stat_err           stat_err         output     sg13g2_IOPadOut16mA  east          3135.0  534.0   not used                    high after a BIST failure
62   u_pad_iovdd_east_0       IOVDD            power      sg13g2_IOPadIOVdd    east          3135.0  619.0   supply                      supply
63   u_pad_iovss_east_0       IOVSS            ground     sg13g2_IOPadIOVss    east          3135.0  705.0   supply                      supply
64   g_ret_in[0].u_pad        ret_in[0]        input      sg13g2_IOPadIn       east          3135.0  791.0   scan in, chain 0            not used
65   g_ret_in[1].u_pad        ret_in[1]        input      sg13g2_IOPadIn       east          3135.0  876.0   scan in, chain 1            not used
66   g_ret_in[2].u_pad        ret_in[2]        input      sg13g2_IOPadIn       east          3135.0  962.0   scan in, chain 2            not used
67   g_ret_in[3].u_pad        ret_in[3]        input      sg13g2_IOPadIn       east          3135.0  1048.0  scan in, chain 3            not used
68   u_pad_vdd_east_0         VDD              power      sg13g2_IOPadVdd      east          3135.0  1133.0  supply                      supply
69   u_pad_vss_east_0         VSS              ground     sg13g2_IOPadVss      east          3135.0  1219.0  supply                      supply
70   g_ret_in[4].u_pad        ret_in[4]        input      sg13g2_IOPadIn       east          3135.0  1305.0  scan in, chain 4            not used
71   g_ret_in[5].u_pad        ret_in[5]        input      sg13g2_IOPadIn       east          3135.0  1391.0  scan in, chain 5            not used
72   u_pad_ret_clk            ret_clk          input      sg13g2_IOPadIn       east          3135.0  1476.0  shift clock, chain 8        not used
73   g_ret_in[6].u_pad        ret_in[6]        input      sg13g2_IOPadIn       east          3135.0  1562.0  scan in, chain 6            not used
74   g_ret_in[7].u_pad        ret_in[7]        input      sg13g2_IOPadIn       east          3135.0  1648.0  scan in, chain 7            not used
75   g_ret_in[8].u_pad        ret_in[8]        input      sg13g2_IOPadIn       east          3135.0  1733.0  scan in, chain 8            not used
76   g_ret_in[9].u_pad        ret_in[9]        input      sg13g2_IOPadIn       east          3135.0  1819.0  not used                    not used
77   g_ret_in[10].u_pad       ret_in[10]       input      sg13g2_IOPadIn       east          3135.0  1905.0  not used                    not used
78   g_ret_in[11].u_pad       ret_in[11]       input      sg13g2_IOPadIn       east          3135.0  1990.0  not used                    not used
79   u_pad_iovdd_east_notch   IOVDD            power      sg13g2_IOPadIOVdd    east, notch   3135.0  2255.0  supply                      supply
80   u_pad_iovss_east_notch   IOVSS            ground     sg13g2_IOPadIOVss    east, notch   3135.0  2698.0  supply                      supply
81   u_pad_iovss_north_notch  IOVSS            ground     sg13g2_IOPadIOVss    north, notch  2699.0  3135.0  supply                      supply
82   u_pad_iovdd_north_notch  IOVDD            power      sg13g2_IOPadIOVdd    north, notch  2257.0  3135.0  supply                      supply
83   u_pad_host_tx_valid      host_tx_valid    output     sg13g2_IOPadOut16mA  north         1982.0  3135.0  not used                    response nibble valid
84   g_host_tx_data[3].u_pad  host_tx_data[3]  output     sg13g2_IOPadOut16mA  north         1875.0  3135.0  not used                    responses, BIST_STATUS
85   g_host_tx_data[2].u_pad  host_tx_data[2]  output     sg13g2_IOPadOut16mA  north         1768.0  3135.0  not used                    responses, BIST_STATUS
86   g_host_tx_data[1].u_pad  host_tx_data[1]  output     sg13g2_IOPadOut16mA  north         1661.0  3135.0  scan out, chain 10          responses, BIST_STATUS
87   g_host_tx_data[0].u_pad  host_tx_data[0]  output     sg13g2_IOPadOut16mA  north         1553.0  3135.0  scan out, chain 9           responses, BIST_STATUS
88   u_pad_host_clk           host_clk         input      sg13g2_IOPadIn       north         1446.0  3135.0  shift clock, chains 9, 10   host clock, 50 MHz
89   u_pad_vss_north_0        VSS              ground     sg13g2_IOPadVss      north         1339.0  3135.0  supply                      supply
90   u_pad_vdd_north_0        VDD              power      sg13g2_IOPadVdd      north         1231.0  3135.0  supply                      supply
91   u_pad_host_rx_valid      host_rx_valid    input      sg13g2_IOPadIn       north         1124.0  3135.0  scan enable, 1 to shift     packet nibble valid
92   g_host_rx_data[3].u_pad  host_rx_data[3]  input      sg13g2_IOPadIn       north         1017.0  3135.0  not used                    BIST and READ_REG packets
93   g_host_rx_data[2].u_pad  host_rx_data[2]  input      sg13g2_IOPadIn       north         910.0   3135.0  not used                    BIST and READ_REG packets
94   g_host_rx_data[1].u_pad  host_rx_data[1]  input      sg13g2_IOPadIn       north         802.0   3135.0  scan in, chain 10           BIST and READ_REG packets
95   g_host_rx_data[0].u_pad  host_rx_data[0]  input      sg13g2_IOPadIn       north         695.0   3135.0  scan in, chain 9            BIST and READ_REG packets
96   u_pad_test_mode          test_mode        input      sg13g2_IOPadIn       north         588.0   3135.0  held at 1                   held at 0
97   u_pad_host_rst_n         host_rst_n       input      sg13g2_IOPadIn       north         480.0   3135.0  held high                   held high
98   u_pad_rst_n              rst_n            input      sg13g2_IOPadIn       north         373.0   3135.0  held high                   held high
===  =======================  ===============  =========  ===================  ============  ======  ======  ==========================  =========================
