instance	master	function	kind	island	x_um	y_um	from_point_um	from_registers_um
spare_13_flop_1	SDFHx1_ASAP7_75t_R	parity_n	flop	13	76.437	60.885	5.0	3.6
spare_12_xor2x2	XOR2x2_ASAP7_75t_R	pair_01	xor2x2	12	47.007	47.385	4.5	28.9
spare_13_nand2x1	NAND2x1_ASAP7_75t_R	both_23_n	nand2x1	13	75.384	61.425	15.2	3.2
spare_13_or2x2	OR2x2_ASAP7_75t_R	either_23	or2x2	13	75.600	60.885	16.0	2.9
spare_13_and2x2	AND2x2_ASAP7_75t_R	pair_23	and2x2	13	75.114	60.885	0.6	2.6
spare_13_nor2x1	NOR2x1_ASAP7_75t_R	none_45	nor2x1	13	75.708	61.425	6.8	3.4
spare_13_aoi22x1	AOI22x1_ASAP7_75t_R	pair_45	aoi22x1	13	76.140	61.425	3.0	3.7
spare_14_nor2x1	NOR2x1_ASAP7_75t_R	none_67	nor2x1	14	103.896	61.425	1.6	30.5
spare_14_ao22x1	AO22x1_ASAP7_75t_R	pair_67_n	ao22x1	14	104.733	61.155	1.6	31.3
spare_14_xor2x2	XOR2x2_ASAP7_75t_R	quad_0	xor2x2	14	105.543	61.155	51.5	32.1
spare_14_nand2x1	NAND2x1_ASAP7_75t_R	both_4567_n	nand2x1	14	104.328	61.695	14.3	30.9
spare_14_oai22x1	OAI22x1_ASAP7_75t_R	quad_1	oai22x1	14	105.732	61.425	8.4	32.3
spare_13_xor2x2	XOR2x2_ASAP7_75t_R	parity	xor2x2	13	76.221	61.695	1.0	4.0
spare_13_invx1	INVx1_ASAP7_75t_R	running	invx1	13	75.357	60.885	1.1	2.8
spare_13_flop_0	SDFHx1_ASAP7_75t_R	odd_check_n	flop	13	76.329	61.155	8.9	7.7
spare_13_bufx2	BUFx2_ASAP7_75t_R	parity_late_n	bufx2	13	75.249	61.695	1.6	8.7
spare_24_nor2x1	NOR2x1_ASAP7_75t_R	clear	nor2x1	24	75.492	68.715	8.4	10.5
spare_13_oai22x1	OAI22x1_ASAP7_75t_R	next	oai22x1	13	75.654	61.695	1.2	8.3
spare_24_and2x2	AND2x2_ASAP7_75t_R	odd_check_d	and2x2	24	75.492	68.985	8.7	10.7
spare_14_and2x2	AND2x2_ASAP7_75t_R	parity_d	and2x2	14	104.328	61.155	28.2	30.9
spare_13_invx3	INVx3_ASAP7_75t_R	odd_check	invx3	13	75.411	60.345	1.7	20.9
spare_25_and2x2	AND2x2_ASAP7_75t_R	ready	and2x2	25	104.706	68.715	28.2	11.0
spare_14_invx1	INVx1_ASAP7_75t_R	address_1	invx1	14	103.815	61.155	6.9	7.6
spare_25_nor2x1	NOR2x1_ASAP7_75t_R	status_selected	nor2x1	25	105.138	68.985	11.9	11.5
spare_25_nand2x1	NAND2x1_ASAP7_75t_R	read_n	nand2x1	25	104.382	68.715	0.7	10.7
spare_25_bufx4	BUFx4_ASAP7_75t_R	read_far_n	bufx4	25	103.761	69.255	1.2	10.6
spare_1_and2x2	AND2x2_ASAP7_75t_R	read_bit_7_new_n	and2x2	1	45.900	17.415	16.3	67.1
