// HARQ soft-bit store: four banks and the read-modify-write that combines a TTI word by word.
module edch_harq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       memory_enable,

  // pass set-up, held from start to the end of the pass
  input  logic       start,
  input  logic [2:0] harq_process,
  input  logic       combine,
  input  logic [9:0] words,           // channel bits / 12

  // new soft values in triplet order
  input  logic       value_valid,
  input  logic [4:0] value,
  output logic       value_ready,

  // combined soft values in triplet order
  output logic       combined_valid,
  output logic [4:0] combined_value,
  input  logic       combined_ready,

  output logic       busy
);

  logic        unit_clk;
  logic        accept;
  logic        add_now;
  logic        release_word;
  logic        read_now;

  logic [3:0]  collect_count;
  logic [59:0] collect;
  logic [9:0]  word;
  logic        read_needed;
  logic        read_stage1;
  logic        read_stage2;
  logic        stored_ready;

  logic        word_valid;
  logic [3:0]  word_lane;
  logic [59:0] write_word;
  logic [59:0] combined_word;
  logic [79:0] lanes;

  logic [3:0]  access_enable;
  logic        access_write;
  logic [10:0] access_address;
  logic [63:0] bank_data [4];
  logic [63:0] stored_word;

  // UNIT CLOCK
  assign busy = (collect_count != 4'd0) | word_valid | (|access_enable) | read_needed | read_stage1 | read_stage2;

  edch_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | value_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // HANDSHAKES
  // A full collect register is emptied by the add at the same edge that takes lane 0 of the next word.
  assign release_word   = word_valid & combined_ready & (word_lane == 4'd11);
  assign add_now        = (collect_count == 4'd12) & (~combine | stored_ready) & (~word_valid | release_word);
  assign value_ready    = (collect_count != 4'd12) | add_now;
  assign accept         = value_valid & value_ready;
  assign read_now       = read_needed & ~add_now;

  // COLLECT
  logic collect_clk;

  edch_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {value, collect[59:5]};
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_count <= 4'd0;
    end else if (start) begin
      collect_count <= 4'd0;
    end else if (add_now) begin
      collect_count <= {3'd0, accept};
    end else if (accept) begin
      collect_count <= collect_count + 4'd1;
    end
  end

  // STORED WORD
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word         <= 10'd0;
      read_needed  <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      stored_ready <= 1'b0;
    end else begin
      read_stage1 <= read_now;
      read_stage2 <= read_stage1;
      if (start) begin
        word         <= 10'd0;
        read_needed  <= combine;
        stored_ready <= 1'b0;
      end else if (add_now) begin
        word         <= word + 10'd1;
        read_needed  <= combine & (word + 10'd1 != words);
        stored_ready <= 1'b0;
      end else begin
        if (read_now) begin
          read_needed <= 1'b0;
        end
        if (read_stage2) begin
          stored_ready <= 1'b1;
        end
      end
    end
  end

  assign stored_word = bank_data[harq_process[2:1]];

  // ADD
  function automatic logic [4:0] saturate_add(input logic [4:0] left, input logic [4:0] right);
    logic [5:0] sum;
    sum = {left[4], left} + {right[4], right};
    if (sum[5] != sum[4]) begin
      return {sum[5], {4{~sum[5]}}};
    end
    return sum[4:0];
  endfunction

  always_comb begin
    for (int lane = 0; lane < 12; lane++) begin
      if (combine) begin
        combined_word[5*lane +: 5] = saturate_add(collect[5*lane +: 5], stored_word[5*lane +: 5]);
      end else begin
        combined_word[5*lane +: 5] = collect[5*lane +: 5];
      end
    end
  end

  // WRITE REGISTER
  // It doubles as the banks' write data, so it holds still through the write that follows the add.
  logic write_clk;

  edch_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= combined_word;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_lane  <= 4'd0;
    end else if (add_now) begin
      word_valid <= 1'b1;
      word_lane  <= 4'd0;
    end else if (word_valid & combined_ready) begin
      word_valid <= (word_lane != 4'd11);
      word_lane  <= word_lane + 4'd1;
    end
  end

  assign combined_valid = word_valid;
  assign lanes          = {20'd0, write_word};
  assign combined_value = lanes[5*word_lane +: 5];

  // ACCESS REGISTERS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable  <= 4'd0;
      access_write   <= 1'b0;
      access_address <= 11'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        access_enable[bank] <= (add_now | read_now) & (harq_process[2:1] == 2'(bank));
      end
      access_write   <= add_now;
      access_address <= {harq_process[0], word};
    end
  end

  // BANKS
  // The unit clock stays open through a read's capture edge, because busy covers both read stages.
  edch_sram_2048x64 u_harq_bank0 (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (access_enable[0]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({4'd0, write_word}),
    .read_data  (bank_data[0])
  );

  edch_sram_2048x64 u_harq_bank1 (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (access_enable[1]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({4'd0, write_word}),
    .read_data  (bank_data[1])
  );

  edch_sram_2048x64 u_harq_bank2 (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (access_enable[2]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({4'd0, write_word}),
    .read_data  (bank_data[2])
  );

  edch_sram_2048x64 u_harq_bank3 (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (access_enable[3]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({4'd0, write_word}),
    .read_data  (bank_data[3])
  );

  // CHECKS
  // Every access stays inside the 960 words of the pass's process.
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~(|access_enable) | (access_address[9:0] < 10'd960));
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~(|access_enable) | (access_address[10] == harq_process[0]));
  assert property (@(posedge unit_clk) disable iff (rst_n !== 1'b1) ~(add_now & read_now));

endmodule
