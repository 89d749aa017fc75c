# pin	from_net	to_net	to_net_is
# The spare inverter pair of cluster 27 goes into copy_issue_fill, a data net with one load, the scan flop u_pipeline.s1_fill. On the release 1.1 database it has 1,015 ps of setup slack at SS and 21.7 ps of hold slack at FF, and its driver and flop lie within 6 um of the pair.
spare_27_inv_0/A	spare_27_tie_low	copy_issue_fill	existing
spare_27_inv_0/Y	-	copy_issue_fill_inverted	new
spare_27_inv_1/A	spare_27_tie_low	copy_issue_fill_inverted	new
spare_27_inv_1/Y	-	copy_issue_fill_buffered	new
u_pipeline.s1_fill$_DFF_P_/D	copy_issue_fill	copy_issue_fill_buffered	new
