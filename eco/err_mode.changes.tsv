# Metal-only change of revision 1.5.1: EVENTS bit 5 (err_mode) and IRQ_EN bit 5 from the top's spare cells.
# Each row moves one pin onto a net. Nets named eco_* are new and driven by a spare listed here; every other
# net is one of release 1.5's final netlist. A flip-flop's QN holds the inverse of its state.
instance	cell	pin	net

# EVENTS bit 5 in group 14: next = set | (err_mode & fab_reset_n & !clear), where the write strobe already
# holds fab_reset_n
spare_g14_flop0	SDFHx1_ASAP7_75t_L	CLK	clknet_leaf_1_fab_clk
spare_g14_flop0	SDFHx1_ASAP7_75t_L	D	eco_err_mode_next
spare_g14_flop0	SDFHx1_ASAP7_75t_L	QN	eco_err_mode_n
spare_g14_aoi	AOI22x1_ASAP7_75t_L	A1	net1172
spare_g14_aoi	AOI22x1_ASAP7_75t_L	A2	net1172
spare_g14_aoi	AOI22x1_ASAP7_75t_L	B1	_10731_
spare_g14_aoi	AOI22x1_ASAP7_75t_L	B2	net12774
spare_g14_aoi	AOI22x1_ASAP7_75t_L	Y	eco_err_mode_keep
spare_g14_inv0	INVx2_ASAP7_75t_L	A	eco_err_mode_keep
spare_g14_inv0	INVx2_ASAP7_75t_L	Y	eco_err_mode_drop
spare_g14_nand0	NAND2x1_ASAP7_75t_L	A	_10717_
spare_g14_nand0	NAND2x1_ASAP7_75t_L	B	_10718_
spare_g14_nand0	NAND2x1_ASAP7_75t_L	Y	eco_mode_write_n
spare_g14_oai	OAI22x1_ASAP7_75t_L	A1	eco_mode_write_n
spare_g14_oai	OAI22x1_ASAP7_75t_L	A2	_10719_
spare_g14_oai	OAI22x1_ASAP7_75t_L	B1	eco_err_mode_n
spare_g14_oai	OAI22x1_ASAP7_75t_L	B2	eco_err_mode_drop
spare_g14_oai	OAI22x1_ASAP7_75t_L	Y	eco_err_mode_next
spare_g14_inv1	INVx2_ASAP7_75t_L	A	eco_err_mode_n
spare_g14_inv1	INVx2_ASAP7_75t_L	Y	eco_err_mode

# IRQ_EN bit 5 in group 15: next = (hwdata[5] & write) | (enable & fab_reset_n & !write)
spare_g15_flop0	SDFHx1_ASAP7_75t_L	CLK	clknet_leaf_1_fab_clk
spare_g15_flop0	SDFHx1_ASAP7_75t_L	D	eco_irq_enable5_next
spare_g15_flop0	SDFHx1_ASAP7_75t_L	QN	eco_irq_enable5_n
spare_g15_inv0	INVx2_ASAP7_75t_L	A	eco_irq_enable5_n
spare_g15_inv0	INVx2_ASAP7_75t_L	Y	eco_irq_enable5
spare_g15_aoi	AOI22x1_ASAP7_75t_L	A1	net12774
spare_g15_aoi	AOI22x1_ASAP7_75t_L	A2	_10746_
spare_g15_aoi	AOI22x1_ASAP7_75t_L	B1	eco_irq_enable5
spare_g15_aoi	AOI22x1_ASAP7_75t_L	B2	_10747_
spare_g15_aoi	AOI22x1_ASAP7_75t_L	Y	eco_irq_enable5_next_n
spare_g15_inv1	INVx2_ASAP7_75t_L	A	eco_irq_enable5_next_n
spare_g15_inv1	INVx2_ASAP7_75t_L	Y	eco_irq_enable5_next

# irq in group 15: next = old next | (err_mode & enable & fab_rst_n & fab_reset_n)
spare_g15_nand0	NAND2x1_ASAP7_75t_L	A	eco_err_mode
spare_g15_nand0	NAND2x1_ASAP7_75t_L	B	eco_irq_enable5
spare_g15_nand0	NAND2x1_ASAP7_75t_L	Y	eco_mode_irq_n
spare_g15_nor0	NOR2x1_ASAP7_75t_L	A	_10485_
spare_g15_nor0	NOR2x1_ASAP7_75t_L	B	eco_mode_irq_n
spare_g15_nor0	NOR2x1_ASAP7_75t_L	Y	eco_mode_irq
spare_g15_nor1	NOR2x1_ASAP7_75t_L	A	_17247_
spare_g15_nor1	NOR2x1_ASAP7_75t_L	B	eco_mode_irq
spare_g15_nor1	NOR2x1_ASAP7_75t_L	Y	eco_irq_next_n
spare_g15_inv2	INVx2_ASAP7_75t_L	A	eco_irq_next_n
spare_g15_inv2	INVx2_ASAP7_75t_L	Y	eco_irq_next
u_host.u_registers.irq$_SDFF_PP0_	SDFHx1_ASAP7_75t_L	D	eco_irq_next

# hrdata[5] in groups 15, 14 and 01: a read of index 4 or 5 loads err_mode or the enable, where release 1.5
# loads 0. The buffer drives the 70 um wire to group 01 beside hrdata[5].
spare_g15_oai	OAI22x1_ASAP7_75t_L	A1	net3718
spare_g15_oai	OAI22x1_ASAP7_75t_L	A2	eco_err_mode_n
spare_g15_oai	OAI22x1_ASAP7_75t_L	B1	_10542_
spare_g15_oai	OAI22x1_ASAP7_75t_L	B2	eco_irq_enable5_n
spare_g15_oai	OAI22x1_ASAP7_75t_L	Y	eco_read5
spare_g14_nand1	NAND2x1_ASAP7_75t_L	A	_10583_
spare_g14_nand1	NAND2x1_ASAP7_75t_L	B	eco_read5
spare_g14_nand1	NAND2x1_ASAP7_75t_L	Y	eco_read5_n
spare_g14_buf	BUFx2_ASAP7_75t_L	A	eco_read5_n
spare_g14_buf	BUFx2_ASAP7_75t_L	Y	eco_read5_far_n
spare_g01_inv0	INVx2_ASAP7_75t_L	A	_10601_
spare_g01_inv0	INVx2_ASAP7_75t_L	Y	eco_hrdata5_hold_n
spare_g01_nand0	NAND2x1_ASAP7_75t_L	A	eco_hrdata5_hold_n
spare_g01_nand0	NAND2x1_ASAP7_75t_L	B	eco_read5_far_n
spare_g01_nand0	NAND2x1_ASAP7_75t_L	Y	eco_hrdata5_next
u_host.u_ahb.hrdata[5]$_DFFE_PP_	SDFHx1_ASAP7_75t_L	D	eco_hrdata5_next

# Scan: each new flop joins the fab_clk chain at the hop nearest it, with scan enable from the nearest scan_en
# buffer. Two inverting hops more keep the chain's parity. The flops before both hops sit on earlier leaves, and
# the shift path into EVENTS bit 5 held 2.8 ps at FF, so an inverter pair delays it; a buffer does the same for
# IRQ_EN bit 5 (8.0 ps).
spare_g14_flop0	SDFHx1_ASAP7_75t_L	SE	net688
spare_g14_inv2	INVx2_ASAP7_75t_L	A	_02107_
spare_g14_inv2	INVx2_ASAP7_75t_L	Y	eco_err_mode_scan_n
spare_g14_inv3	INVx2_ASAP7_75t_L	A	eco_err_mode_scan_n
spare_g14_inv3	INVx2_ASAP7_75t_L	Y	eco_err_mode_scan
spare_g14_flop0	SDFHx1_ASAP7_75t_L	SI	eco_err_mode_scan
u_host.u_cfg.held_origin_y[0]$_DFFE_PP_	SDFHx1_ASAP7_75t_L	SI	eco_err_mode_n
spare_g15_flop0	SDFHx1_ASAP7_75t_L	SE	net683
spare_g15_buf	BUFx2_ASAP7_75t_L	A	_06042_
spare_g15_buf	BUFx2_ASAP7_75t_L	Y	eco_irq_enable5_scan
spare_g15_flop0	SDFHx1_ASAP7_75t_L	SI	eco_irq_enable5_scan
u_host.g_event[4].u_event.u_toggle_sync.stage2$_SDFF_PP0_	SDFHx1_ASAP7_75t_L	SI	eco_irq_enable5_n
