module mcrx_sram_port_rules #(
  parameter string PORT = "A"
) (
  input wire clock,
  input wire bist_enable,
  input wire selected,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  // Gate simulation starts from random registers, so nothing is judged before the bench arms the checkers, and
  // the A_BIST_EN rule waits for a second armed edge to compare with.
  bit   judged = 1'b0;
  logic bist_enable_last;
  logic memory_enable_last;

  always @(posedge clock) begin
    if (mcrx_tb_pkg::sram_pins_checked) begin
      // datasheet, operation tables
      if (judged && bist_enable != bist_enable_last && (memory_enable || memory_enable_last))
        $error("%s_MEN high at a clock edge next to a change of A_BIST_EN (A_BIST_EN %b to %b, %s_MEN %b then %b)",
               PORT, bist_enable_last, bist_enable, PORT, memory_enable_last, memory_enable);

      // the wrappers never write through
      if (selected && memory_enable && write_enable && read_enable)
        $error("write-through, %s_REN high in a write", PORT);
    end
    judged = mcrx_tb_pkg::sram_pins_checked;
    bist_enable_last = bist_enable;
    memory_enable_last = memory_enable;
  end

endmodule

module mcrx_sram_pin_rules (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);

  mcrx_sram_port_rules #(.PORT("A")) u_functional (
    .clock(A_CLK),
    .bist_enable(A_BIST_EN),
    .selected(!A_BIST_EN),
    .memory_enable(A_MEN),
    .write_enable(A_WEN),
    .read_enable(A_REN)
  );

  mcrx_sram_port_rules #(.PORT("A_BIST")) u_bist (
    .clock(A_BIST_CLK),
    .bist_enable(A_BIST_EN),
    .selected(A_BIST_EN),
    .memory_enable(A_BIST_MEN),
    .write_enable(A_BIST_WEN),
    .read_enable(A_BIST_REN)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  mcrx_sram_pin_rules u_rules (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(6)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  mcrx_sram_pin_rules u_rules (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  mcrx_sram_pin_rules u_rules (.*);

endmodule
