# scan_en arriving 9.8 ns into the 10 ns reg_clk cycle, which leaves its
# reg_clk loads no time
set_input_delay -clock reg_clk -max 9800 -add_delay [get_ports scan_en]
