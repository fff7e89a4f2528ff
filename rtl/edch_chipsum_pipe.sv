// Two-stage pass-through of the downlink chip-sum bus.
module edch_chipsum_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cs_in_valid,
  input  logic [95:0] cs_in_data,
  output logic        cs_out_valid,
  output logic [95:0] cs_out_data
);

  logic        stage_valid;
  logic [95:0] stage_data;
  logic        input_clk;
  logic        output_clk;
  logic        valid_clk;
  logic        valid_enable;

  // CLOCK GATES
  edch_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (cs_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  edch_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The output valid must see an edge while reset is asserted
  assign valid_enable = stage_valid | cs_out_valid | ~rst_n;

  edch_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= cs_in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    stage_data <= cs_in_data;
  end

  // STAGE 2
  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      cs_out_valid <= 1'b0;
    end else begin
      cs_out_valid <= stage_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    cs_out_data <= stage_data;
  end

endmodule
