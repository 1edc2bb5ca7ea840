# Deliberate bug: the toggle flop also reads the register reset on the edges that the gate blocks
s/pass_q <= ~pass_q;/pass_q <= ~pass_q \& axi_aresetn;/
