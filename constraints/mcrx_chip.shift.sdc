# scan shift and capture: clk at 40 MHz drives every scanned flop through the test clock muxes

# clocks
create_clock -name clk -period 25.0 [get_ports clk]
# tck is held in shift, since test mode clocks every chain flop from clk, the TAP reset synchronisers included
# the TAP itself stays off the chains and keeps its JTAG period and budgets here
create_clock -name tck -period 100.0 [get_ports tck]
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -setup 4.8 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode selects clk for the branch clock domain and the TAP reset synchronisers, and bypasses every reset
# synchroniser
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
# outputs drive the 10 pF board load, and the branch B inouts a 0.5 pF board net, which their
# outside driver carries within its limit
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {out_data[*] out_valid out_clk irq spi_miso tdo}]
set_load 0.5 [get_ports {brb_data[*]}]

# scan inputs, scan enable, reset and branch pins, 40% of clk
set clocked_inputs [get_ports {bra_data[*] bra_frame brb_data[*] brb_frame scan_en rst_n}]
set_input_delay -clock clk -max 10.0 $clocked_inputs
set_input_delay -clock clk -min 0.0 $clocked_inputs

# scan outputs on the branch B pads
set_output_delay -clock clk -max 10.0 [get_ports {brb_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {brb_data[*]}]

# output port against out_clk, 40% of its period
set output_ports [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 40.0 $output_ports
set_output_delay -clock out_clk -min 0.0 $output_ports

# the only clk to out_clk paths start at the out_data and out_valid flops, which change only at the end of
# the cycle after out_clk rises, a data path reset's clear included, and hold for three more cycles, as the
# output port's assertion checks at the pins
set_multicycle_path 3 -setup -start -from [get_clocks clk] -to [get_clocks out_clk]
set_multicycle_path 3 -hold -start -from [get_clocks clk] -to [get_clocks out_clk]

# JTAG, 40% of tck on each side
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# asynchronous inputs still end on synchronisers in test mode
set async_inputs [get_ports {trst_n slot_strobe spi_sck spi_cs_n spi_mosi}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# irq and spi_miso are register levels read asynchronously outside
set level_outputs [get_ports {irq spi_miso}]
set_max_delay 8.0 -ignore_clock_latency -to $level_outputs
set_false_path -hold -to $level_outputs

