# the ring chain's scan input timed against clk instead of ring_clk
/pin("scan_in\[15\]")/,/^    }/s/related_pin : "ring_clk"/related_pin : "clk"/
