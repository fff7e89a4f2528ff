// Symbol ping-pong: two banks that the front end fills and the pass reads, with their ownership.
module edch_symbol_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_enable,

  // front end
  input  logic        fe_tti_open,
  input  logic        fe_tti_done,
  input  logic        fe_tti_cut,     // the TTI that fe_tti_done closes was cut short
  input  logic        fe_tti_written,
  input  logic        fe_sym_we,
  input  logic [10:0] fe_sym_addr,
  input  logic [59:0] fe_sym_wdata,
  output logic        be_bank_free,
  output logic        fill_bank,      // bank of the TTI that fe_tti_done closes

  // pass
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [10:0] read_address,
  output logic [63:0] read_data,

  // banks given back after their pass or their decision
  input  logic [1:0]  release_banks,

  output logic        busy
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL
  } bank_state_t;

  bank_state_t bank_state [2];
  bank_state_t bank_next [2];
  logic        last_bank;
  logic        grant;
  logic        grant_bank;
  logic        close;
  logic        both_filling;

  // OWNERSHIP
  // The front end samples be_bank_free at the same edge, so the grant follows that register exactly.
  assign grant = fe_tti_open & be_bank_free;
  assign grant_bank = (bank_state[~last_bank] == FREE) ? ~last_bank : last_bank;
  assign close = fe_tti_done & fe_tti_written;
  assign both_filling = (bank_state[0] == FILLING) & (bank_state[1] == FILLING);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_next[bank] = bank_state[bank];
      // Nothing of a cut TTI is read, so its bank is given back at once.
      if (close & (fill_bank == 1'(bank)) & (bank_state[bank] == FILLING)) begin
        bank_next[bank] = fe_tti_cut ? FREE : FULL;
      end
      if (release_banks[bank]) begin
        bank_next[bank] = FREE;
      end
      if (grant & (grant_bank == 1'(bank))) begin
        bank_next[bank] = FILLING;
      end
    end
  end

  logic state_clk;

  edch_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (fe_tti_open | fe_tti_done | (|release_banks)),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= FREE;
      bank_state[1] <= FREE;
      last_bank     <= 1'b1;
      fill_bank     <= 1'b0;
      be_bank_free  <= 1'b1;
    end else begin
      bank_state[0] <= bank_next[0];
      bank_state[1] <= bank_next[1];
      be_bank_free  <= (bank_next[0] == FREE) | (bank_next[1] == FREE);
      if (grant) begin
        last_bank <= grant_bank;
      end

      // Writes stay on the older TTI's bank until its fe_tti_done, even when the next TTI has opened.
      if (close & both_filling) begin
        fill_bank <= ~fill_bank;
      end else if (grant & ~((bank_state[fill_bank] == FILLING) & ~close)) begin
        fill_bank <= grant_bank;
      end
    end
  end

  // BANK INPUT REGISTERS
  logic        data_clk;
  logic        port_clk;
  logic [63:0] write_data;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [10:0] bank_address [2];

  edch_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fe_sym_we),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= {4'd0, fe_sym_wdata};
  end

  edch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (read_enable | fe_sym_we | (|bank_enable)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // The addresses have a reset too, so the macros' control pins are known while they are idle.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable     <= 2'b00;
      bank_write      <= 2'b00;
      bank_address[0] <= 11'd0;
      bank_address[1] <= 11'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= (read_enable & (read_bank == 1'(bank))) | (fe_sym_we & (fill_bank == 1'(bank)));
        bank_write[bank]  <= ~(read_enable & (read_bank == 1'(bank)));
        if (read_enable & (read_bank == 1'(bank))) begin
          bank_address[bank] <= read_address;
        end else begin
          bank_address[bank] <= fe_sym_addr;
        end
      end
    end
  end

  // A write reaches its macro one edge after fe_sym_we, and the port register clears
  // at that edge. Reads and bank releases come from the TTI back end, which is busy itself.
  assign busy = |bank_enable;

  // BANKS
  logic [63:0] bank_data [2];

  edch_sram_2048x64 u_sym_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  edch_sram_2048x64 u_sym_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .memory_enable (memory_enable),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  // The pass bank is steady for the whole pass, so it selects the captured word directly.
  assign read_data = bank_data[read_bank];

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_enable & fe_sym_we & (read_bank == fill_bank)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !fe_sym_we | (bank_state[fill_bank] == FILLING));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !close | (bank_state[fill_bank] == FILLING));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read_enable | (bank_state[read_bank] == FULL));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !release_banks[0] | (bank_state[0] == FULL));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !release_banks[1] | (bank_state[1] == FULL));

endmodule
