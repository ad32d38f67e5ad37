# Spares of the A1 metal patch: instance, master, cluster, function, and distance in um (Manhattan, between cell centres) to the A0 register or the gate it serves
spare_c02_sdfhx1_13	SDFHx1_ASAP7_75t_L	c02	u_ecc_regs.irq_status[3]	8.37
spare_c12_sdfhx1_14	SDFHx1_ASAP7_75t_L	c12	u_ecc_regs.irq_enable[3]	8.05
spare_c06_sdfhx1_14	SDFHx1_ASAP7_75t_L	c06	u_axil_slave.wdata[3]	4.37
spare_c15_nor2x1_4	NOR2x1_ASAP7_75t_L	c15	recovered_or_16_17	1.27
spare_c15_nor2x1_5	NOR2x1_ASAP7_75t_L	c15	recovered_or_18_19	2.13
spare_c15_aoi21x1_7	AOI21x1_ASAP7_75t_L	c15	recovered_or_20_21	3.27
spare_c15_aoi22x1_9	AOI22x1_ASAP7_75t_L	c15	recovered_or_22_24	2.40
spare_c15_nand2x1_2	NAND2x1_ASAP7_75t_L	c15	recovered_or_16_19	1.48
spare_c15_nand2x1_3	NAND2x1_ASAP7_75t_L	c15	recovered_or_20_24	1.92
spare_c15_ao22x1_10	AO22x1_ASAP7_75t_L	c15	recovered_or_16_24	1.40
spare_c07_aoi21x1_7	AOI21x1_ASAP7_75t_L	c07	recovered_or_25_26	9.59
spare_c07_nor2x1_5	NOR2x1_ASAP7_75t_L	c07	recovered_or_27_28	9.04
spare_c07_nor2x1_4	NOR2x1_ASAP7_75t_L	c07	recovered_or_29_30	11.15
spare_c07_nand2x1_3	NAND2x1_ASAP7_75t_L	c07	recovered_or_25_30	9.64
spare_c07_and2x2_6	AND2x2_ASAP7_75t_L	c07	recovered_or_25_28	0.92
spare_c02_aoi21x1_7	AOI21x1_ASAP7_75t_L	c02	recovered_beat	8.67
spare_c02_oai21x1_8	OAI21x1_ASAP7_75t_L	c02	recovered_set_n	7.48
spare_c02_ao22x1_10	AO22x1_ASAP7_75t_L	c02	irq_status3_keep_n	7.94
spare_c12_invx2_0	INVx2_ASAP7_75t_L	c12	wdata3_true	6.07
spare_c12_nand2x1_3	NAND2x1_ASAP7_75t_L	c12	irq_enable3_write_n	6.78
spare_c12_oai21x1_8	OAI21x1_ASAP7_75t_L	c12	irq_enable3_next	7.16
spare_c31_oai21x1_8	OAI21x1_ASAP7_75t_L	c31	irq_status3_next	12.61
spare_c12_ao22x1_10	AO22x1_ASAP7_75t_L	c12	irq3_cause_n	6.64
spare_c06_and2x2_6	AND2x2_ASAP7_75t_L	c06	irq_causes_n	4.99
spare_c28_nor2x1_5	NOR2x1_ASAP7_75t_L	c28	read3_status	3.54
spare_c28_nor2x1_4	NOR2x1_ASAP7_75t_L	c28	read3_enable	4.72
spare_c28_ao22x1_10	AO22x1_ASAP7_75t_L	c28	read3_select	4.21
spare_c28_aoi21x1_7	AOI21x1_ASAP7_75t_L	c28	read3_next_n	3.81
spare_c28_invx2_1	INVx2_ASAP7_75t_L	c28	read3_next	4.40
spare_c06_bufx8_12	BUFx8_ASAP7_75t_L	c06	wdata3_path_1	4.35
spare_c06_xor2x1_11	XOR2x1_ASAP7_75t_L	c06	wdata3_path_2	4.35
spare_c06_nor2x1_5	NOR2x1_ASAP7_75t_L	c06	wdata3_path_3	3.21
spare_c06_nor2x1_4	NOR2x1_ASAP7_75t_L	c06	wdata3_path_4	3.27
spare_c12_xor2x1_11	XOR2x1_ASAP7_75t_L	c12	wdata3_qn_path_1	8.23
spare_c12_bufx8_12	BUFx8_ASAP7_75t_L	c12	wdata3_qn_path_2	7.26
