# Scan data of one detector flop tied low, for the scan shift check
/ sg13g2_sdfrbpq_[0-9] \\u_core\.g_channel\[0\]\.u_channel\.u_detect\.above_history\[115\]\$_DFF_PN0_ /,/;$/ s/\.SCD([^)]*)/.SCD(1'b0)/
