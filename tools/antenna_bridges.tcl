# Antenna bridges after routing

# Draw metal bridges on the nets that break an antenna rule, with no new cells
drt::fix_antennas -ratio_margin $::env(ANTENNA_MARGIN)
