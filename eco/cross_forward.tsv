# pin	from_net	to_net	to_net_is
# Release 1.2: the CROSSING register at 0x08, its use in the S2 forward block, and ID 0x4C53_5502.
# The bit is the spare flop of cluster 1, on the clock leaf of CONTROL bit 2. The logic takes one gate of each
# two-gate kind from clusters 0, 4, 1, 5, 2 and 6, and the one-gate kinds from cluster 1 alone, so that every
# kind stays in clusters 0 and 4 at the west edge and in one cluster of each pair further east. The S2 term is
# the AOI22 of cluster 36 beside the forward block. The drain hold takes a NAND2 of cluster 36 and a NAND2 and an
# inverter of cluster 27, beside the S2 allocation enable.

# ADDRESS 0x08 DECODE
spare_4_nand2_0/A	spare_4_tie_low	_05921_	existing
spare_4_nand2_0/B	spare_4_tie_low	_02215_	existing
spare_4_nand2_0/Y	-	crossing_address_76_n	new
spare_0_nand2_0/A	spare_0_tie_low	_02216_	existing
spare_0_nand2_0/B	spare_0_tie_low	_02217_	existing
spare_0_nand2_0/Y	-	crossing_address_54_n	new
spare_5_nand2_0/A	spare_5_tie_low	_02220_	existing
spare_5_nand2_0/B	spare_5_tie_low	_02221_	existing
spare_5_nand2_0/Y	-	crossing_address_10_n	new
spare_4_nor2_0/A	spare_4_tie_low	_02218_	existing
spare_4_nor2_0/B	spare_4_tie_low	_25087_	existing
spare_4_nor2_0/Y	-	crossing_address_32	new
spare_5_nor2_0/A	spare_5_tie_low	crossing_address_76_n	new
spare_5_nor2_0/B	spare_5_tie_low	crossing_address_54_n	new
spare_5_nor2_0/Y	-	crossing_address_74	new
spare_2_nand2_0/A	spare_2_tie_low	crossing_address_74	new
spare_2_nand2_0/B	spare_2_tie_low	crossing_address_32	new
spare_2_nand2_0/Y	-	crossing_address_72_n	new
spare_2_nor2_0/A	spare_2_tie_low	crossing_address_72_n	new
spare_2_nor2_0/B	spare_2_tie_low	crossing_address_10_n	new
spare_2_nor2_0/Y	-	crossing_address	new

# WRITE SELECT
spare_0_nor2_0/A	spare_0_tie_low	_05920_	existing
spare_0_nor2_0/B	spare_0_tie_low	_05919_	existing
spare_0_nor2_0/Y	-	crossing_capture_write	new
spare_1_nand2_0/A	spare_1_tie_low	crossing_address	new
spare_1_nand2_0/B	spare_1_tie_low	crossing_capture_write	new
spare_1_nand2_0/Y	-	crossing_write_n	new
spare_5_inv_0/A	spare_5_tie_low	crossing_write_n	new
spare_5_inv_0/Y	-	crossing_write	new

# FLOP WITH ITS RESET ON D
spare_1_oai22_0/A1	spare_1_tie_low	crossing_write_n	new
spare_1_oai22_0/A2	spare_1_tie_low	_02214_	existing
spare_1_oai22_0/B1	spare_1_tie_low	crossing_write	new
spare_1_oai22_0/B2	spare_1_tie_low	crossing_q_n	new
spare_1_oai22_0/Y	-	crossing_next	new
spare_1_inv_0/A	spare_1_tie_low	crossing_next	new
spare_1_inv_0/Y	-	crossing_next_n	new
spare_1_nor2_0/A	spare_1_tie_low	crossing_next_n	new
spare_1_nor2_0/B	spare_1_tie_low	_00485_	existing
spare_1_nor2_0/Y	-	crossing_d	new
spare_1_flop_0/D	spare_1_tie_low	crossing_d	new
spare_1_flop_0/QN	-	crossing_q_n	new

# SCAN_MODE GATE
spare_6_nor2_0/A	spare_6_tie_low	crossing_q_n	new
spare_6_nor2_0/B	spare_6_tie_low	net344	existing
spare_6_nor2_0/Y	-	crossing_enable	new

# READ DATA
# Bit 1 takes the OA21 that served bit 0 with CONTROL bit 1 on its input, which gives the new ID's 1 at address 0.
# Bit 0 takes the AND3 that served bit 1 with CONTROL bit 0 on its input, ORed with CROSSING at address 0x08.
_63135_/A2	net9817	net9816	existing
_63134_/B	net9816	net9817	existing
u_regport.read_data\[1\]$_SDFFCE_PN0P_/D	_08778_	_08779_	existing
spare_1_aoi22_0/A1	spare_1_tie_low	_08778_	existing
spare_1_aoi22_0/A2	spare_1_tie_low	_08778_	existing
spare_1_aoi22_0/B1	spare_1_tie_low	crossing_address	new
spare_1_aoi22_0/B2	spare_1_tie_low	crossing_enable	new
spare_1_aoi22_0/Y	-	crossing_read_n	new
spare_0_inv_0/A	spare_0_tie_low	crossing_read_n	new
spare_0_inv_0/Y	-	crossing_read	new
u_regport.read_data\[0\]$_SDFFCE_PN0P_/D	_08779_	crossing_read	new

# S2 FORWARD BLOCK
# The buffer that carried ~CONTROL[2] to the forward block now carries CONTROL[2], and the AOI22 beside the block
# gives its side input ~(CONTROL[2] | (CROSSING[0] & s2_cross)).
spare_1_buf_0/A	spare_1_tie_low	crossing_enable	new
spare_1_buf_0/Y	-	crossing_enable_buffered	new
place10145/A	_05923_	_30645_	existing
spare_36_aoi22_0/A1	spare_36_tie_low	net10134	existing
spare_36_aoi22_0/A2	spare_36_tie_low	net10134	existing
spare_36_aoi22_0/B1	spare_36_tie_low	crossing_enable_buffered	new
spare_36_aoi22_0/B2	spare_36_tie_low	_26770_	existing
spare_36_aoi22_0/Y	-	cross_forward_term	new
_57782_/B	net10134	cross_forward_term	new

# DRAIN HOLD
# No load allocates while the oldest load waits for a drain. The hold ANDs ~(s2_load & ~protect_valid) into the
# enable ~s2_copy & ~reserved, on its input from the reservation, which is early in S2.
spare_36_nand2_0/A	spare_36_tie_low	lookup_load	existing
spare_36_nand2_0/B	spare_36_tie_low	_00777_	existing
spare_36_nand2_0/Y	-	drain_hold_n	new
spare_27_nand2_0/A	spare_27_tie_low	net8233	existing
spare_27_nand2_0/B	spare_27_tie_low	drain_hold_n	new
spare_27_nand2_0/Y	-	allocate_enable_n	new
spare_27_inv_0/A	spare_27_tie_low	allocate_enable_n	new
spare_27_inv_0/Y	-	allocate_enable	new
_42756_/B	net8233	allocate_enable	new
