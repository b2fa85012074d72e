# Release 1.3 metal ECO of chroma_lane: PARAMS bit 158 (doc/plan.rst, section Metal ECO)
# spare <spare> <new name or -> <pin>=<net> ...; pin <instance> <pin> <net>; scan <flop> <leg pins from D back>

# DM mode valid flag (u_fetch_pipe.dm_valid, keeping the spare's name), set with dm_hold (_25172_ is its inverted enable) and cleared by lane_rst (net2743)
spare spare_c05_02_dffhqn_0 - CLK=clknet_leaf_137_clk_core D=new:metal_dm_valid_d QN=new:metal_dm_valid_n
spare spare_c05_02_aoi21_0 - A1=_25172_ A2=new:metal_dm_valid_n B=net2743 Y=new:metal_dm_valid_next

# Scan multiplexer on scan_en (net1169), stitched between describe3_valid and stage4_data[110]
spare spare_c05_02_inv_0 - A=new:metal_dm_valid_next Y=new:metal_dm_valid_next_n
spare spare_c05_02_nand2_0 - A=net1169 B=_13537_ Y=new:metal_dm_valid_scan_n
spare spare_c05_02_oai21_0 - A1=net1169 A2=new:metal_dm_valid_next_n B=new:metal_dm_valid_scan_n Y=new:metal_dm_valid_d
pin u_fetch_pipe.stage4_data[110]$_DFF_P_ SI new:metal_dm_valid_n
scan spare_c05_02_dffhqn_0 spare_c05_02_oai21_0/B spare_c05_02_nand2_0/B

# Stage 5 bit 158: the flag for a PARAMS (_39380_), the old data otherwise (_19943_)
spare spare_c04_02_nor2_0 - A=_39380_ B=_19943_ Y=new:metal_stage5_bit158_hold_n
spare spare_c04_02_aoi21_0 - A1=_39380_ A2=new:metal_dm_valid_n B=new:metal_stage5_bit158_hold_n Y=new:metal_stage5_bit158
pin u_fetch_pipe.stage5_data[158]$_DFF_P_ D new:metal_stage5_bit158

# Response bit 158 passes stage 5's bit for every operation (_03898_ is its inverted value)
spare spare_c06_02_inv_0 - A=_03898_ Y=new:metal_response_bit158
pin u_fetch_pipe.fetch_rsp_data[158]$_DFF_P_ D new:metal_response_bit158
