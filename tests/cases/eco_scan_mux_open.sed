# Select of every spare mux taken off its net, the ECO's scan mux among them, for the layout check
s/ ( spare_[0-9]*_6 S )//
