# Release 1.3 metal ECO of chroma_stage: CONTROL bit 1 and ID 0x4353_0003 (doc/plan.rst, section Metal ECO)
# spare <spare> <new name or -> <pin>=<net> ...; pin <instance> <pin> <net>; scan <flop> <leg pins from D back>

# ID bit 0: one term of access_rdata[0]'s inverted read value (eco_fn_net_33, wired on M3 and below) is also
# gated by address 0 (_01132_ and _01147_), so that the read loads 1 there
spare spare_north_03_nand2_0 - A=_01132_ B=_01147_ Y=new:metal_id_select_n
spare spare_north_03_nand2_1 - A=eco_fn_net_33 B=new:metal_id_select_n Y=new:metal_read_bit0_n
spare spare_north_03_inv_0 - A=new:metal_read_bit0_n Y=new:metal_read_bit0_term
pin eco_fn_33 D new:metal_read_bit0_term

# Status clear: the terms of mbist_start's inverse (_01487_, _01133_, _01154_) with wdata[1] in place of wdata[0]
spare spare_north_02_nor2_0 - A=_01487_ B=_01133_ Y=new:metal_clear_request
spare spare_north_02_nor2_1 - A=_01154_ B=_00244_ Y=new:metal_clear_data
spare spare_north_02_nand2_0 - A=new:metal_clear_request B=new:metal_clear_data Y=new:metal_clear_write_n

# Only while idle (_01020_ is busy), then gate the hold term of DONE and FAIL (_01763_ is its inverse)
spare spare_north_03_nor2_0 - A=new:metal_clear_write_n B=_01020_ Y=new:metal_clear_status
spare spare_north_03_nor2_1 - A=_01763_ B=new:metal_clear_status Y=new:metal_status_keep
pin _02739_ B2 new:metal_status_keep
pin _02770_ B2 new:metal_status_keep
