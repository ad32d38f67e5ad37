# Spares of the A2 metal patch: instance, master, cluster, function, and distance in um (Manhattan, between cell centres) to the A1 gate whose function it extends
spare_c06_nand2x1_2	NAND2x1_ASAP7_75t_L	c06	transferred	5.67
spare_c06_invx2_0	INVx2_ASAP7_75t_L	c06	transferred_n	5.67
spare_c06_aoi21x1_7	AOI21x1_ASAP7_75t_L	c06	request_taken	0.95
spare_c28_and2x2_6	AND2x2_ASAP7_75t_L	c28	request_delayed_taken	7.02
spare_c06_invx2_1	INVx2_ASAP7_75t_L	c06	request_write_copy	3.48
spare_c28_aoi22x1_9	AOI22x1_ASAP7_75t_L	c28	clear_any	13.93
spare_c06_nand2x1_3	NAND2x1_ASAP7_75t_L	c06	drop_n	0.86
spare_c06_ao22x1_10	AO22x1_ASAP7_75t_L	c06	state_enable	2.43
spare_c33_and2x2_6	AND2x2_ASAP7_75t_L	c33	response_enable	13.18
spare_c33_ao22x1_10	AO22x1_ASAP7_75t_L	c33	state2_reset_n	12.61
