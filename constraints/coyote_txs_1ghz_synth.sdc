# Coyote-TXS 1 GHz grade, constraints for synthesis alone
#
# Synthesis reads these after the functional constraints. It times ideal clocks, on which a clock
# gate's clock pin arrives with its registers'. In the layout the gate's clock pin leads its
# registers by the gate and the tree below it, up to about 185 ps at the array's group gates (runs
# r14 to r17), and rst_n enters every gate's enable. Synthesis therefore takes rst_n that much
# later, so that it brings the reset into each enable near the gate. Layout and sign-off keep the
# 560 ps of the functional constraints.
set_input_delay -clock clk -max 745 [get_ports rst_n]
