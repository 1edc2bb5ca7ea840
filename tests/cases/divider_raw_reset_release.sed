# Deliberate bug: the divider reads the raw register reset, so the port ends a reset of both domains at the ring rate
s/assign axi_rst_next = ~axi_aresetn | (axi_rst \& ring_rst);/assign axi_rst_next = ~axi_aresetn;/
s/assign both_reset = ~rst_n \& axi_rst_next;/assign both_reset = ring_rst \& ~axi_aresetn;/
