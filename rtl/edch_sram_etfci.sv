// E-TFCI table SRAM (64x64, two entries a word) with its own clock gate and read capture register.
module edch_sram_etfci (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_enable,  // low while the core reset is about to assert
  input  logic        enable,      // from a register: access at the next edge
  input  logic        write,       // from a register
  input  logic [5:0]  address,     // from a register
  input  logic [63:0] write_data,  // from a register
  input  logic [63:0] write_mask,  // from a register
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [63:0] macro_data;

  // MACRO CLOCK
  assign macro_enable = enable & memory_enable;

  edch_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  // A_REN is tied high, so a write is a write-through; the capture register ignores its data.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (1'b1),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  edch_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // The macro's input registers may take the reset only while its clock is stopped,
  // since a reset between edges changes them inside the macro's setup and hold window.
  reset_while_stopped : assert property (@(negedge rst_n) macro_enable !== 1'b1);

endmodule
