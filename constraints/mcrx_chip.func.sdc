# functional mode: clk at 115.2 MHz, branch clock, JTAG and the forwarded output clock

# clocks
create_clock -name clk -period 8.6806 [get_ports clk]
create_clock -name ddc_clk -period 16.276 [get_ports ddc_clk]
create_clock -name tck -period 100.0 [get_ports tck]

# out_clk is the divide-by-4 flop in the output port, forwarded through its clock buffer and pad
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

set_clock_uncertainty -setup 0.2605 [get_clocks clk]
set_clock_uncertainty -setup 0.4883 [get_clocks ddc_clk]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -setup 1.0417 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls are low in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# every port budget counts from its clock's edge at the clock pin, since the board sees the pads
# branch ports, 1.0 to 7.3 ns after ddc_clk
set branch_ports [get_ports {bra_data[*] bra_frame brb_data[*] brb_frame}]
set_input_delay -clock ddc_clk -max 7.3 $branch_ports
set_input_delay -clock ddc_clk -min 1.0 $branch_ports

# branch B pads drive only in test mode, so their output side gets the scan budget of 40% of clk
set_output_delay -clock clk -max 3.473 [get_ports {brb_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {brb_data[*]}]

# output port, 13 ns into 10 pF against out_clk at its pin
set output_ports [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 13.0 $output_ports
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

# asynchronous inputs, each ending on a synchroniser
set async_inputs [get_ports {rst_n trst_n slot_strobe spi_sck spi_cs_n spi_mosi}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# irq and spi_miso are register levels read asynchronously outside
set level_outputs [get_ports {irq spi_miso}]
set_max_delay 8.0 -ignore_clock_latency -to $level_outputs
set_false_path -hold -to $level_outputs

# crossings between the asynchronous clocks end on synchronisers or qualified FIFO words
foreach {from to} {ddc_clk clk clk ddc_clk tck clk clk tck} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
