# A tester that changes scan_en 50 ps before the next shift edge and 1 ns
# before the edge it follows, so that every scan enable pin misses both setup and hold
set_input_delay -clock core_clk -max 9950 [get_ports scan_en]
set_input_delay -clock core_clk -min -1000 [get_ports scan_en]
