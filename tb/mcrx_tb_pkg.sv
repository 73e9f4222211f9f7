package mcrx_tb_pkg;

  // SRAM pin rules, armed once the first reset has acted
  bit sram_pins_checked = 1'b0;

endpackage
