# Scan enable of one SPI holding flop tied low, for the scan shift check
/ sg13g2_sdfrbpq_[0-9] \\u_core\.u_spi_slave\.write_hold\[21\]\$_DFFE_PN0P_ /,/;$/ s/\.SCE([^)]*)/.SCE(1'b0)/
