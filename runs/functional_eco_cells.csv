# written by flow/gastropod_rfi/eco/report.py from run s14's top (s14/6_final.odb) and its ECO (s14_eco/6_final.odb)
cell,master,change,x_um,y_um
ANTENNA_180,sg13g2_antennanp,added,2277.60,1829.52
ANTENNA_181,sg13g2_antennanp,added,535.68,1897.56
ANTENNA_182,sg13g2_antennanp,added,537.60,1893.78
ANTENNA_183,sg13g2_antennanp,added,1310.40,1893.78
ANTENNA_184,sg13g2_antennanp,added,1308.00,1886.22
ANTENNA_185,sg13g2_antennanp,added,1311.84,1893.78
ANTENNA_186,sg13g2_antennanp,added,935.04,1844.64
ANTENNA_187,sg13g2_antennanp,added,1927.68,1814.40
ANTENNA_188,sg13g2_antennanp,added,1920.96,1814.40
ANTENNA_189,sg13g2_antennanp,added,1932.48,1814.40
ANTENNA_190,sg13g2_antennanp,added,1926.24,1814.40
ANTENNA_191,sg13g2_antennanp,added,2085.60,1920.24
ANTENNA_192,sg13g2_antennanp,added,2087.04,1916.46
_53294_,sg13g2_nor3_2,removed,2647.68,1855.98
_53383_,sg13g2_nor2b_1,removed,2652.00,1893.78
_53384_,sg13g2_a21oi_1,removed,2653.92,1886.22
_53385_,sg13g2_nor3_1,removed,2642.40,1855.98
_65627_,sg13g2_a22oi_1,removed,929.76,1882.44
_65628_,sg13g2_a22oi_1,removed,914.40,1878.66
_65629_,sg13g2_a22oi_1,removed,928.80,1848.42
_65630_,sg13g2_nand3_1,removed,929.76,1874.88
_65631_,sg13g2_nand2_1,removed,932.16,1874.88
_65632_,sg13g2_nand2_1,removed,939.36,1855.98
_65633_,sg13g2_nand3_1,removed,938.88,1874.88
_65634_,sg13g2_nand2_1,removed,2699.04,1897.56
_65635_,sg13g2_nand3_1,removed,938.40,1897.56
_65636_,sg13g2_o21ai_1,removed,543.36,1901.34
eco_raw_1,sg13g2_inv_1,added,320.16,1905.12
eco_raw_10,sg13g2_inv_1,added,310.08,1905.12
eco_raw_100,sg13g2_a21oi_1,added,2276.64,1871.10
eco_raw_101,sg13g2_nor2_1,added,2280.48,1867.32
eco_raw_102,sg13g2_a21oi_2,added,2418.72,1863.54
eco_raw_103,sg13g2_inv_1,added,2747.04,1859.76
eco_raw_104,sg13g2_inv_1,added,2653.92,1784.16
eco_raw_105,sg13g2_nand2_1,added,2589.12,1840.86
eco_raw_106,sg13g2_o21ai_1,added,2587.68,1833.30
eco_raw_107,sg13g2_inv_1,added,2713.92,1784.16
eco_raw_108,sg13g2_and2_1,added,2649.60,1810.62
eco_raw_109,sg13g2_inv_1,added,2706.24,1803.06
eco_raw_11,sg13g2_nand4_1,added,314.88,1867.32
eco_raw_110,sg13g2_inv_1,added,2680.32,1840.86
eco_raw_111,sg13g2_nand2_1,added,2597.76,1837.08
eco_raw_112,sg13g2_o21ai_1,added,2601.12,1852.20
eco_raw_113,sg13g2_xnor2_1,added,2651.04,1833.30
eco_raw_114,sg13g2_inv_1,added,2709.12,1765.26
eco_raw_115,sg13g2_inv_1,added,2668.32,1829.52
eco_raw_116,sg13g2_nand2_1,added,2587.68,1825.74
eco_raw_117,sg13g2_o21ai_1,added,2665.44,1859.76
eco_raw_118,sg13g2_xnor2_1,added,2689.44,1818.18
eco_raw_119,sg13g2_inv_1,added,2717.28,1821.96
eco_raw_12,sg13g2_nor4_1,added,290.88,1893.78
eco_raw_120,sg13g2_inv_1,added,2659.20,1821.96
eco_raw_121,sg13g2_nand2_1,added,2711.04,1874.88
eco_raw_122,sg13g2_o21ai_1,added,2712.00,1871.10
eco_raw_123,sg13g2_xnor2_1,added,2713.44,1840.86
eco_raw_124,sg13g2_nor4_1,added,2676.96,1825.74
eco_raw_125,sg13g2_inv_1,added,2712.48,1791.72
eco_raw_126,sg13g2_inv_1,added,2644.80,1806.84
eco_raw_127,sg13g2_nand2_1,added,2280.96,1848.42
eco_raw_128,sg13g2_o21ai_1,added,2277.12,1852.20
eco_raw_129,sg13g2_inv_1,added,2721.60,1761.48
eco_raw_13,sg13g2_inv_1,added,293.28,1871.10
eco_raw_130,sg13g2_inv_1,added,2655.36,1753.92
eco_raw_131,sg13g2_nand2_1,added,2287.20,1829.52
eco_raw_132,sg13g2_o21ai_1,added,2284.32,1829.52
eco_raw_133,sg13g2_inv_1,added,2707.20,1753.92
eco_raw_134,sg13g2_inv_1,added,2628.48,1753.92
eco_raw_135,sg13g2_nand2_1,added,2276.16,1833.30
eco_raw_136,sg13g2_o21ai_1,added,2275.20,1829.52
eco_raw_137,sg13g2_xnor2_1,added,2488.80,1795.50
eco_raw_138,sg13g2_a221oi_1,added,2496.48,1806.84
eco_raw_139,sg13g2_nor2b_1,added,2278.08,1886.22
eco_raw_14,sg13g2_inv_1,added,338.40,1893.78
eco_raw_140,sg13g2_a21oi_2,added,2274.24,1893.78
eco_raw_141,sg13g2_nor2_1,added,2503.68,1795.50
eco_raw_142,sg13g2_nor2_1,added,2647.68,1810.62
eco_raw_143,sg13g2_nor2_1,added,2495.04,1821.96
eco_raw_144,sg13g2_nor4_1,added,2480.64,1829.52
eco_raw_145,sg13g2_nand4_1,added,2496.96,1829.52
eco_raw_146,sg13g2_inv_1,added,2648.16,1867.32
eco_raw_147,sg13g2_nand2_1,added,2682.72,1852.20
eco_raw_148,sg13g2_a21oi_2,added,2531.04,1855.98
eco_raw_149,sg13g2_nor2_1,added,2770.08,1848.42
eco_raw_15,sg13g2_inv_1,added,204.00,1863.54
eco_raw_150,sg13g2_nand3_1,added,2772.00,1848.42
eco_raw_151,sg13g2_nand2_1,added,2654.40,1848.42
eco_raw_152,sg13g2_nor2_1,added,2700.48,1855.98
eco_raw_153,sg13g2_inv_1,added,2702.40,1855.98
eco_raw_154,sg13g2_a21oi_2,added,2437.92,1863.54
eco_raw_155,sg13g2_nand2_1,added,1736.64,1874.88
eco_raw_156,sg13g2_a21oi_1,added,1762.56,1874.88
eco_raw_157,sg13g2_xnor2_1,added,1765.92,1886.22
eco_raw_158,sg13g2_nand2b_1,added,1776.00,1874.88
eco_raw_159,sg13g2_nand3_1,added,1767.36,1874.88
eco_raw_16,sg13g2_inv_1,added,202.08,1855.98
eco_raw_160,sg13g2_nor2_2,added,1965.12,1878.66
eco_raw_17,sg13g2_inv_1,added,200.16,1874.88
eco_raw_18,sg13g2_inv_1,added,286.56,1867.32
eco_raw_19,sg13g2_nand4_1,added,220.32,1867.32
eco_raw_2,sg13g2_nor2_1,added,790.56,1890.00
eco_raw_20,sg13g2_nor3_1,added,280.32,1871.10
eco_raw_21,sg13g2_nand4_1,added,299.04,1893.78
eco_raw_22,sg13g2_nor3_1,added,295.68,1893.78
eco_raw_23,sg13g2_nand2b_1,added,538.56,1890.00
eco_raw_24,sg13g2_nand2_1,added,795.36,1890.00
eco_raw_25,sg13g2_o21ai_1,added,554.40,1893.78
eco_raw_26,sg13g2_inv_1,added,2158.08,1878.66
eco_raw_27,sg13g2_nand2_1,added,3065.28,1882.44
eco_raw_28,sg13g2_nand2_1,added,2705.76,1855.98
eco_raw_29,sg13g2_nor2b_1,added,2707.68,1855.98
eco_raw_3,sg13g2_inv_1,added,807.36,1882.44
eco_raw_30,sg13g2_nor2_1,added,2701.92,1867.32
eco_raw_31,sg13g2_a21o_1,added,2712.96,1863.54
eco_raw_32,sg13g2_nand2b_1,added,2890.56,1871.10
eco_raw_33,sg13g2_nor2_2,added,1979.04,1878.66
eco_raw_34,sg13g2_a21oi_1,added,2341.92,1878.66
eco_raw_35,sg13g2_inv_1,added,557.28,1897.56
eco_raw_36,sg13g2_nor4_1,added,295.20,1878.66
eco_raw_37,sg13g2_nand2_1,added,299.52,1897.56
eco_raw_38,sg13g2_nor3_1,added,312.00,1886.22
eco_raw_39,sg13g2_nand2_1,added,300.00,1878.66
eco_raw_4,sg13g2_nand2_1,added,803.04,1878.66
eco_raw_40,sg13g2_nand3b_1,added,330.72,1890.00
eco_raw_41,sg13g2_inv_1,added,974.88,1867.32
eco_raw_42,sg13g2_inv_1,added,1398.24,1935.36
eco_raw_43,sg13g2_inv_1,added,1393.92,1924.02
eco_raw_44,sg13g2_inv_1,added,1353.12,1931.58
eco_raw_45,sg13g2_nor4_2,added,1371.36,1912.68
eco_raw_46,sg13g2_inv_1,added,1378.56,1931.58
eco_raw_47,sg13g2_nand4_1,added,773.28,1886.22
eco_raw_48,sg13g2_nor3_1,added,800.64,1882.44
eco_raw_49,sg13g2_inv_1,added,779.04,1878.66
eco_raw_5,sg13g2_nand2_1,added,405.60,1893.78
eco_raw_50,sg13g2_nor2_1,added,788.64,1874.88
eco_raw_51,sg13g2_nand2_1,added,795.36,1871.10
eco_raw_52,sg13g2_inv_1,added,793.92,1871.10
eco_raw_53,sg13g2_inv_2,added,964.32,1882.44
eco_raw_54,sg13g2_inv_1,added,804.96,1878.66
eco_raw_55,sg13g2_nor2_1,added,780.96,1878.66
eco_raw_56,sg13g2_nand2_1,added,793.44,1890.00
eco_raw_57,sg13g2_nor2_1,added,880.80,1882.44
eco_raw_58,sg13g2_a221oi_1,added,865.44,1867.32
eco_raw_59,sg13g2_nor2b_1,added,931.20,1882.44
eco_raw_6,sg13g2_nand4_1,added,144.48,1924.02
eco_raw_60,sg13g2_nand2_1,added,805.44,1882.44
eco_raw_61,sg13g2_nor2_1,added,812.64,1882.44
eco_raw_62,sg13g2_inv_2,added,961.44,1897.56
eco_raw_63,sg13g2_nand2_1,added,798.24,1874.88
eco_raw_64,sg13g2_nor2_1,added,879.36,1890.00
eco_raw_65,sg13g2_inv_1,added,1202.40,1727.46
eco_raw_66,sg13g2_nor3_1,added,793.44,1874.88
eco_raw_67,sg13g2_inv_1,added,792.48,1871.10
eco_raw_68,sg13g2_nor2_1,added,996.00,1803.06
eco_raw_69,sg13g2_nor4_1,added,904.80,1863.54
eco_raw_7,sg13g2_inv_1,added,312.96,1871.10
eco_raw_70,sg13g2_nor2_1,added,355.20,1886.22
eco_raw_71,sg13g2_nand2_1,added,664.80,1871.10
eco_raw_72,sg13g2_a21oi_1,added,815.04,1871.10
eco_raw_73,sg13g2_nand2_1,added,970.56,1829.52
eco_raw_74,sg13g2_nand3b_1,added,1053.60,1874.88
eco_raw_75,sg13g2_inv_1,added,2796.96,1912.68
eco_raw_76,sg13g2_nand2_1,added,2087.04,1920.24
eco_raw_77,sg13g2_nand3_1,added,1308.00,1893.78
eco_raw_78,sg13g2_o21ai_1,added,877.44,1893.78
eco_raw_79,sg13g2_inv_1,added,2653.44,1852.20
eco_raw_8,sg13g2_inv_1,added,325.44,1890.00
eco_raw_80,sg13g2_nor2_1,added,2640.48,1859.76
eco_raw_81,sg13g2_nor2_1,added,2650.56,1855.98
eco_raw_82,sg13g2_inv_1,added,2677.44,1810.62
eco_raw_83,sg13g2_o21ai_1,added,2501.76,1867.32
eco_raw_84,sg13g2_inv_1,added,1644.00,1874.88
eco_raw_85,sg13g2_inv_1,added,1632.96,1874.88
eco_raw_86,sg13g2_a21oi_1,added,1950.72,1874.88
eco_raw_87,sg13g2_xnor2_1,added,2124.96,1878.66
eco_raw_88,sg13g2_inv_4,added,2573.76,1874.88
eco_raw_89,sg13g2_nand2_1,added,2108.64,1874.88
eco_raw_9,sg13g2_inv_1,added,314.88,1882.44
eco_raw_90,sg13g2_nand3_1,added,2062.56,1874.88
eco_raw_91,sg13g2_nand2_2,added,2357.76,1863.54
eco_raw_92,sg13g2_inv_1,added,2356.32,1863.54
eco_raw_93,sg13g2_nor4_1,added,2538.72,1867.32
eco_raw_94,sg13g2_inv_1,added,1885.92,1859.76
eco_raw_95,sg13g2_o21ai_1,added,2367.36,1871.10
eco_raw_96,sg13g2_a21oi_1,added,2278.08,1867.32
eco_raw_97,sg13g2_inv_1,added,1890.24,1871.10
eco_raw_98,sg13g2_inv_1,added,2606.40,1874.88
eco_raw_99,sg13g2_o21ai_1,added,2358.24,1871.10
eco_raw_fanout_1,sg13g2_buf_2,added,795.84,1874.88
eco_raw_fanout_2,sg13g2_buf_2,added,780.48,1882.44
eco_raw_fanout_3,sg13g2_buf_2,added,803.04,1882.44
eco_raw_fanout_4,sg13g2_buf_2,added,1847.52,1871.10
eco_raw_fanout_5,sg13g2_buf_2,added,1684.80,1871.10
eco_raw_fanout_6,sg13g2_buf_2,added,2366.40,1874.88
eco_raw_fanout_7,sg13g2_buf_2,added,2666.40,1852.20
hold20048,sg13g2_dlygate4sd3_1,added,542.88,1901.34
max_cap20046,sg13g2_buf_8,added,1082.40,1878.66
place15467,sg13g2_buf_8,removed,2608.80,1871.10
place15964,sg13g2_buf_1,removed,1605.60,1874.88
place15974,sg13g2_buf_8,removed,2690.88,1897.56
rebuffer20047,sg13g2_buf_8,added,2892.48,1874.88
u_registers.raw$_DFFE_PN0P_,sg13g2_sdfrbpq_1,added,1066.08,1890.00
u_vis_corrector.dump_raw$_DFFE_PN0P_,sg13g2_sdfrbpq_1,added,2160.00,1878.66
wire20044,sg13g2_buf_8,added,1863.36,1878.66
wire20045,sg13g2_buf_8,added,1597.44,1927.80
