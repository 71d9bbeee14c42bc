# written by flow/gastropod_rfi/eco/report.py from run s14's top (s14/6_final.odb) and its ECO (s14_eco/6_final.odb)
net,reason
_00178_,removed with its driver
_00184_,removed with its driver
_00288_,wire changed 0.0 um from the nearest new cell
_00290_,wire changed 0.3 um from the nearest new cell
_00307_,pins changed
_00329_,wire changed 8.5 um from the nearest new cell
_00331_,wire changed 0.0 um from the nearest new cell
_00349_,wire changed 0.0 um from the nearest new cell
_00629_,wire changed 103.4 um from the nearest new cell
_01177_,wire changed 0.0 um from the nearest new cell
_02432_,wire changed 9.9 um from the nearest new cell
_02636_,wire changed 0.0 um from the nearest new cell
_02684_,wire changed 0.4 um from the nearest new cell
_02724_,removed with its driver
_03017_,wire changed 6.1 um from the nearest new cell
_03501_,wire changed 0.0 um from the nearest new cell
_03560_,wire changed 7.2 um from the nearest new cell
_03564_,pins changed
_03576_,pins changed
_03578_,pins changed
_03935_,wire changed 4.7 um from the nearest new cell
_04387_,wire changed 0.0 um from the nearest new cell
_04900_,wire changed 19.6 um from the nearest new cell
_04903_,wire changed 20.0 um from the nearest new cell
_04929_,wire changed 22.5 um from the nearest new cell
_05341_,wire changed 5.3 um from the nearest new cell
_05366_,wire changed 20.5 um from the nearest new cell
_05660_,wire changed 58.4 um from the nearest new cell
_11550_,wire changed 0.0 um from the nearest new cell
_11560_,wire changed 0.0 um from the nearest new cell
_11566_,wire changed 0.0 um from the nearest new cell
_11573_,wire changed 0.0 um from the nearest new cell
_11577_,wire changed 0.0 um from the nearest new cell
_12236_,wire changed 0.0 um from the nearest new cell
_12629_,wire changed 55.3 um from the nearest new cell
_12779_,wire changed 1.6 um from the nearest new cell
_12806_,wire changed 0.0 um from the nearest new cell
_12980_,wire changed 52.5 um from the nearest new cell
_14781_,wire changed 0.0 um from the nearest new cell
_14789_,wire changed 0.8 um from the nearest new cell
_14813_,wire changed 0.0 um from the nearest new cell
_18610_,wire changed 0.0 um from the nearest new cell
_20539_,wire changed 0.0 um from the nearest new cell
_20595_,wire changed 0.0 um from the nearest new cell
_20598_,wire changed 0.0 um from the nearest new cell
_20638_,wire changed 0.0 um from the nearest new cell
_22447_,wire changed 7.0 um from the nearest new cell
_22669_,wire changed 62.5 um from the nearest new cell
_23099_,wire changed 0.0 um from the nearest new cell
_23223_,pins changed
_23294_,removed with its driver
_23295_,removed with its driver
_23518_,wire changed 0.0 um from the nearest new cell
_23530_,wire changed 0.0 um from the nearest new cell
_23706_,wire changed 0.0 um from the nearest new cell
_24335_,wire changed 19.6 um from the nearest new cell
_24998_,wire changed 10.8 um from the nearest new cell
_25169_,wire changed 8.3 um from the nearest new cell
_26553_,wire changed 0.3 um from the nearest new cell
_26641_,wire changed 0.0 um from the nearest new cell
_27486_,pins changed
_30540_,wire changed 8.7 um from the nearest new cell
_31545_,wire changed 0.0 um from the nearest new cell
_31597_,wire changed 0.0 um from the nearest new cell
_31651_,wire changed 0.0 um from the nearest new cell
_31655_,wire changed 0.0 um from the nearest new cell
_31715_,wire changed 8.5 um from the nearest new cell
_32287_,wire changed 10.4 um from the nearest new cell
_32288_,wire changed 16.2 um from the nearest new cell
_32470_,wire changed 2.3 um from the nearest new cell
_32553_,pins changed
_32834_,pins changed
_32888_,wire changed 0.0 um from the nearest new cell
_32912_,wire changed 0.0 um from the nearest new cell
_33088_,wire changed 0.0 um from the nearest new cell
_33175_,removed with its driver
_33176_,removed with its driver
_33177_,removed with its driver
_33178_,removed with its driver
_33179_,removed with its driver
_33180_,removed with its driver
_33181_,removed with its driver
_33182_,removed with its driver
_33183_,removed with its driver
clknet_4_1_0_clk_core_tap_0_net,wire changed 0.0 um from the nearest new cell
clknet_4_2_0_clk_core_tap_0_net,wire changed 0.0 um from the nearest new cell
clknet_4_7_0_clk_core_tap_0_net,wire changed 0.0 um from the nearest new cell
clknet_leaf_1_clk_core_tap_4_net,pins changed
clknet_leaf_32_clk_core_tap_4_net,wire changed 1.3 um from the nearest new cell
clknet_leaf_52_clk_core_tap_1_net,wire changed 9.1 um from the nearest new cell
clknet_leaf_76_clk_core_tap_1_net,wire changed 0.0 um from the nearest new cell
clknet_leaf_7_clk_core_tap_2_net,pins changed
clknet_leaf_83_clk_core_tap_1_net,wire changed 3.3 um from the nearest new cell
core_req_addr\[0\],pins changed
core_req_addr\[10\],pins changed
core_req_addr\[11\],pins changed
core_req_addr\[12\],pins changed
core_req_addr\[13\],pins changed
core_req_addr\[14\],pins changed
core_req_addr\[15\],pins changed
core_req_addr\[16\],pins changed
core_req_addr\[17\],pins changed
core_req_addr\[1\],pins changed
core_req_addr\[2\],pins changed
core_req_addr\[3\],pins changed
core_req_addr\[4\],pins changed
core_req_addr\[5\],pins changed
core_req_addr\[6\],pins changed
core_req_addr\[7\],pins changed
core_req_addr\[8\],pins changed
core_req_addr\[9\],pins changed
core_req_valid,pins changed
core_req_wdata\[1\],pins changed
core_req_wdata\[7\],wire changed 0.0 um from the nearest new cell
core_req_write,pins changed
core_req_wstrb\[0\],pins changed
core_req_wstrb\[1\],pins changed
core_req_wstrb\[2\],pins changed
core_req_wstrb\[3\],pins changed
core_rsp_rdata\[1\],pins changed
done_num\[0\],pins changed
done_num\[1\],pins changed
done_valid,pins changed
dump_end_num\[0\],pins changed
dump_end_num\[1\],pins changed
dump_end_valid,pins changed
dump_raw,new net
eco_raw_fanout_net_1,new net
eco_raw_fanout_net_2,new net
eco_raw_fanout_net_3,new net
eco_raw_fanout_net_4,new net
eco_raw_fanout_net_5,new net
eco_raw_fanout_net_6,new net
eco_raw_fanout_net_7,new net
eco_raw_net_1,new net
eco_raw_net_10,new net
eco_raw_net_100,new net
eco_raw_net_101,new net
eco_raw_net_102,new net
eco_raw_net_103,new net
eco_raw_net_104,new net
eco_raw_net_105,new net
eco_raw_net_106,new net
eco_raw_net_107,new net
eco_raw_net_108,new net
eco_raw_net_109,new net
eco_raw_net_11,new net
eco_raw_net_110,new net
eco_raw_net_111,new net
eco_raw_net_112,new net
eco_raw_net_113,new net
eco_raw_net_114,new net
eco_raw_net_115,new net
eco_raw_net_116,new net
eco_raw_net_117,new net
eco_raw_net_118,new net
eco_raw_net_119,new net
eco_raw_net_12,new net
eco_raw_net_120,new net
eco_raw_net_121,new net
eco_raw_net_122,new net
eco_raw_net_123,new net
eco_raw_net_124,new net
eco_raw_net_125,new net
eco_raw_net_126,new net
eco_raw_net_127,new net
eco_raw_net_128,new net
eco_raw_net_129,new net
eco_raw_net_13,new net
eco_raw_net_130,new net
eco_raw_net_131,new net
eco_raw_net_132,new net
eco_raw_net_133,new net
eco_raw_net_134,new net
eco_raw_net_135,new net
eco_raw_net_136,new net
eco_raw_net_137,new net
eco_raw_net_138,new net
eco_raw_net_139,new net
eco_raw_net_14,new net
eco_raw_net_140,new net
eco_raw_net_141,new net
eco_raw_net_142,new net
eco_raw_net_143,new net
eco_raw_net_144,new net
eco_raw_net_145,new net
eco_raw_net_146,new net
eco_raw_net_147,new net
eco_raw_net_148,new net
eco_raw_net_149,new net
eco_raw_net_15,new net
eco_raw_net_150,new net
eco_raw_net_151,new net
eco_raw_net_152,new net
eco_raw_net_153,new net
eco_raw_net_154,new net
eco_raw_net_155,new net
eco_raw_net_156,new net
eco_raw_net_157,new net
eco_raw_net_158,new net
eco_raw_net_159,new net
eco_raw_net_16,new net
eco_raw_net_160,new net
eco_raw_net_17,new net
eco_raw_net_18,new net
eco_raw_net_19,new net
eco_raw_net_2,new net
eco_raw_net_20,new net
eco_raw_net_21,new net
eco_raw_net_22,new net
eco_raw_net_23,new net
eco_raw_net_24,new net
eco_raw_net_25,new net
eco_raw_net_26,new net
eco_raw_net_27,new net
eco_raw_net_28,new net
eco_raw_net_29,new net
eco_raw_net_3,new net
eco_raw_net_30,new net
eco_raw_net_31,new net
eco_raw_net_32,new net
eco_raw_net_33,new net
eco_raw_net_34,new net
eco_raw_net_35,new net
eco_raw_net_36,new net
eco_raw_net_37,new net
eco_raw_net_38,new net
eco_raw_net_39,new net
eco_raw_net_4,new net
eco_raw_net_40,new net
eco_raw_net_41,new net
eco_raw_net_42,new net
eco_raw_net_43,new net
eco_raw_net_44,new net
eco_raw_net_45,new net
eco_raw_net_46,new net
eco_raw_net_47,new net
eco_raw_net_48,new net
eco_raw_net_49,new net
eco_raw_net_5,new net
eco_raw_net_50,new net
eco_raw_net_51,new net
eco_raw_net_52,new net
eco_raw_net_53,new net
eco_raw_net_54,new net
eco_raw_net_55,new net
eco_raw_net_56,new net
eco_raw_net_57,new net
eco_raw_net_58,new net
eco_raw_net_59,new net
eco_raw_net_6,new net
eco_raw_net_60,new net
eco_raw_net_61,new net
eco_raw_net_62,new net
eco_raw_net_63,new net
eco_raw_net_64,new net
eco_raw_net_65,new net
eco_raw_net_66,new net
eco_raw_net_67,new net
eco_raw_net_68,new net
eco_raw_net_69,new net
eco_raw_net_7,new net
eco_raw_net_70,new net
eco_raw_net_71,new net
eco_raw_net_72,new net
eco_raw_net_73,new net
eco_raw_net_74,new net
eco_raw_net_75,new net
eco_raw_net_76,new net
eco_raw_net_77,new net
eco_raw_net_78,new net
eco_raw_net_79,new net
eco_raw_net_8,new net
eco_raw_net_80,new net
eco_raw_net_81,new net
eco_raw_net_82,new net
eco_raw_net_83,new net
eco_raw_net_84,new net
eco_raw_net_85,new net
eco_raw_net_86,new net
eco_raw_net_87,new net
eco_raw_net_88,new net
eco_raw_net_89,new net
eco_raw_net_9,new net
eco_raw_net_90,new net
eco_raw_net_91,new net
eco_raw_net_92,new net
eco_raw_net_93,new net
eco_raw_net_94,new net
eco_raw_net_95,new net
eco_raw_net_96,new net
eco_raw_net_97,new net
eco_raw_net_98,new net
eco_raw_net_99,new net
frames\[3\],wire changed 0.0 um from the nearest new cell
frames\[4\],wire changed 0.0 um from the nearest new cell
mem_req_addr\[33\],wire changed 0.3 um from the nearest new cell
mem_req_valid\[2\],wire changed 0.9 um from the nearest new cell
net15071,pins changed
net15200,wire changed 0.0 um from the nearest new cell
net15232,wire changed 0.0 um from the nearest new cell
net15268,wire changed 19.2 um from the nearest new cell
net15423,wire changed 0.0 um from the nearest new cell
net15466,removed with its driver
net15468,wire changed 0.0 um from the nearest new cell
net15469,pins changed
net15607,wire changed 0.0 um from the nearest new cell
net15608,pins changed
net15609,wire changed 0.0 um from the nearest new cell
net15700,pins changed
net15706,pins changed
net15772,wire changed 15.2 um from the nearest new cell
net15798,pins changed
net15801,pins changed
net15807,wire changed 0.0 um from the nearest new cell
net15909,wire changed 7.0 um from the nearest new cell
net15963,removed with its driver
net15973,removed with its driver
net16015,wire changed 0.0 um from the nearest new cell
net16232,wire changed 43.7 um from the nearest new cell
net16283,wire changed 0.0 um from the nearest new cell
net16284,pins changed
net16601,pins changed
net16609,pins changed
net16613,pins changed
net16757,pins changed
net16776,pins changed
net16922,pins changed
net16983,wire changed 0.0 um from the nearest new cell
net17053,wire changed 0.0 um from the nearest new cell
net17068,pins changed
net17081,wire changed 0.0 um from the nearest new cell
net17097,wire changed 0.0 um from the nearest new cell
net17102,pins changed
net17113,wire changed 0.0 um from the nearest new cell
net17119,wire changed 1.2 um from the nearest new cell
net17217,wire changed 0.0 um from the nearest new cell
net17632,wire changed 0.0 um from the nearest new cell
net17743,wire changed 1.8 um from the nearest new cell
net17813,wire changed 0.0 um from the nearest new cell
net17845,wire changed 0.0 um from the nearest new cell
net17889,wire changed 0.0 um from the nearest new cell
net17907,wire changed 0.0 um from the nearest new cell
net17966,pins changed
net17978,wire changed 0.0 um from the nearest new cell
net18048,wire changed 48.9 um from the nearest new cell
net18100,pins changed
net18101,pins changed
net18102,pins changed
net18103,pins changed
net18104,pins changed
net18106,pins changed
net18225,wire changed 30.9 um from the nearest new cell
net18227,wire changed 7.4 um from the nearest new cell
net18291,wire changed 4.9 um from the nearest new cell
net18308,pins changed
net18318,wire changed 0.0 um from the nearest new cell
net18480,wire changed 0.0 um from the nearest new cell
net18485,wire changed 0.0 um from the nearest new cell
net18716,wire changed 0.0 um from the nearest new cell
net18740,wire changed 0.7 um from the nearest new cell
net18741,wire changed 0.0 um from the nearest new cell
net18742,pins changed
net18743,wire changed 0.0 um from the nearest new cell
net18787,wire changed 0.3 um from the nearest new cell
net18788,wire changed 0.0 um from the nearest new cell
net18958,pins changed
net18984,wire changed 0.0 um from the nearest new cell
net18991,wire changed 0.0 um from the nearest new cell
net19378,wire changed 0.0 um from the nearest new cell
net19379,wire changed 0.0 um from the nearest new cell
net19387,pins changed
net19406,wire changed 0.0 um from the nearest new cell
net19443,wire changed 0.0 um from the nearest new cell
net19517,wire changed 0.0 um from the nearest new cell
net19900,wire changed 3.3 um from the nearest new cell
net19910,wire changed 3.3 um from the nearest new cell
net19915,pins changed
net19991,wire changed 0.0 um from the nearest new cell
net20043,new net
net20044,new net
net20045,new net
net20046,new net
net20047,new net
net4925,pins changed
pending_mask\[0\],pins changed
pending_mask\[1\],pins changed
pending_mask\[2\],pins changed
pending_mask\[3\],pins changed
raw,new net
recip_rdata\[1\],pins changed
started_q\[1\],pins changed
table_recip_valid,pins changed
u_control_bridge.req_write,wire changed 18.5 um from the nearest new cell
u_fetch_router.recip_owner_data\[0\],pins changed
u_fetch_router.recip_owner_data\[1\],pins changed
u_fetch_router.tag_owner\[24\],wire changed 0.0 um from the nearest new cell
u_fetch_router.tag_owner\[35\],pins changed
u_registers.dumps_corrected\[1\],pins changed
u_registers.dumps_passed\[1\],pins changed
u_registers.integrations\[1\],pins changed
u_registers.recip_wait,pins changed
u_registers.status\[1\],pins changed
u_registers.table_arrived,pins changed
u_registers.table_word\[1\],pins changed
u_sequencer.end_hit,pins changed
u_sequencer.stage1_high\[10\],wire changed 0.3 um from the nearest new cell
u_sequencer.stage1_high\[16\],wire changed 0.0 um from the nearest new cell
u_sequencer.stage1_low\[17\],wire changed 3.7 um from the nearest new cell
u_sequencer.stage2_product\[21\],wire changed 0.0 um from the nearest new cell
u_sequencer.stage2_product\[27\],wire changed 15.4 um from the nearest new cell
u_sequencer.stage2_product\[2\],wire changed 0.3 um from the nearest new cell
u_sequencer.stage2_product\[30\],wire changed 0.0 um from the nearest new cell
u_sequencer.stage2_shift\[1\],wire changed 16.7 um from the nearest new cell
u_sequencer.u_reciprocal.power_q\[17\],wire changed 5.9 um from the nearest new cell
u_sequencer.u_reciprocal.power_q\[4\],wire changed 26.8 um from the nearest new cell
u_vis_corrector.add_sum\[14\],wire changed 7.5 um from the nearest new cell
u_vis_corrector.cache_im\[97\],pins changed
u_vis_corrector.cache_nonzero\[0\],pins changed
u_vis_corrector.cache_nonzero\[1\],pins changed
u_vis_corrector.closing,pins changed
u_vis_corrector.dump_active,pins changed
u_vis_corrector.dump_correct,pins changed
u_vis_corrector.head\[65\],pins changed
u_vis_corrector.head\[66\],pins changed
u_vis_corrector.head\[67\],pins changed
u_vis_corrector.head\[68\],pins changed
u_vis_corrector.head\[69\],pins changed
u_vis_corrector.head\[70\],pins changed
u_vis_corrector.head\[71\],pins changed
u_vis_corrector.head\[78\],pins changed
u_vis_corrector.head\[79\],pins changed
u_vis_corrector.head\[80\],pins changed
u_vis_corrector.head_valid,pins changed
u_vis_corrector.in_dump,pins changed
u_vis_corrector.in_fresh,pins changed
u_vis_corrector.in_ready,pins changed
u_vis_corrector.in_valid,pins changed
u_vis_corrector.in_word\[80\],pins changed
u_vis_corrector.inflight\[0\],pins changed
u_vis_corrector.inflight\[1\],pins changed
u_vis_corrector.inflight\[2\],pins changed
u_vis_corrector.inflight\[3\],pins changed
u_vis_corrector.q_re_rows\[833\],wire changed 19.6 um from the nearest new cell
u_vis_corrector.q_re_saved\[68\],wire changed 0.0 um from the nearest new cell
u_vis_corrector.s1_a_re\[0\],wire changed 12.1 um from the nearest new cell
u_vis_corrector.slot_chan\[0\],pins changed
u_vis_corrector.slot_chan\[10\],pins changed
u_vis_corrector.slot_chan\[11\],pins changed
u_vis_corrector.slot_chan\[12\],pins changed
u_vis_corrector.slot_chan\[13\],pins changed
u_vis_corrector.slot_chan\[1\],pins changed
u_vis_corrector.slot_chan\[2\],pins changed
u_vis_corrector.slot_chan\[3\],pins changed
u_vis_corrector.slot_chan\[4\],pins changed
u_vis_corrector.slot_chan\[5\],pins changed
u_vis_corrector.slot_chan\[6\],pins changed
u_vis_corrector.slot_chan\[7\],pins changed
u_vis_corrector.slot_chan\[8\],pins changed
u_vis_corrector.slot_chan\[9\],pins changed
u_vis_corrector.slot_full\[0\],pins changed
u_vis_corrector.slot_full\[1\],pins changed
u_vis_corrector.word\[20\],wire changed 86.8 um from the nearest new cell
u_vis_corrector.word_index\[0\],wire changed 0.0 um from the nearest new cell
