# The patch sits between pclk registers and the APB outputs.
create_clock -name pclk -period 10000
set_input_delay 1000 -clock pclk [all_inputs]
set_output_delay 1000 -clock pclk [all_outputs]
