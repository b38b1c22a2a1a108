# Select of the ECO flop's scan mux tied low, for the scan shift check
/ sg13g2_mux2_2 spare_[0-9]*_6 (.A0(eco_overflow_next)/,/;$/ s/\.S([^)]*)/.S(1'b0)/
