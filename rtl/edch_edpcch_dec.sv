// E-DPCCH maximum-likelihood decoder over the (30,10) code of the TFCI basis.
module edch_edpcch_dec (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [239:0] ec_soft,
    input  logic [12:0]  dtx_threshold,
    output logic         done,
    output logic         dtx,
    output logic [6:0]   etfci,
    output logic [1:0]   rsn,
    output logic         happy
);

    localparam int WIDTH = 13;

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        STAGE,
        SCAN
    } state_t;

    // CLOCK GATE
    logic gated_clk;
    logic busy;
    logic finish_q;

    edch_clock_gate u_gate (
        .clk        (clk),
        .enable     (start | busy | finish_q | done),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // MASK PATTERNS
    // Basis columns M6 to M9 by Hadamard position: bit v holds the column at the row i sent at
    // position v (v = i + 1 below row 15, i + 2 from it). Positions 0 and 16 carry no symbol.
    localparam logic [31:0] MASK_COLUMN [4] = '{
        32'hEE0EC614,
        32'hE3B6B380,
        32'hD4D89F50,
        32'h8AF4EC38
    };

    function automatic logic [31:0] mask_sign(input logic [3:0] mask);
        logic [31:0] pattern;
        pattern = '0;
        for (int b = 0; b < 4; b++) begin
            if (mask[b]) begin
                pattern = pattern ^ MASK_COLUMN[b];
            end
        end
        return pattern;
    endfunction

    // CONTROL
    state_t           state;
    logic [3:0]       mask;
    logic [4:0]       count;
    logic [WIDTH-1:0] value [32];
    logic [31:0]      signs;

    assign busy  = (state != IDLE);
    assign signs = mask_sign(mask);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            mask  <= '0;
            count <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= LOAD;
                        mask  <= '0;
                    end
                end
                LOAD: begin
                    state <= STAGE;
                    count <= '0;
                end
                STAGE: begin
                    if (count == 5'd4) begin
                        state <= SCAN;
                        count <= '0;
                    end else begin
                        count <= count + 5'd1;
                    end
                end
                SCAN: begin
                    if (count == 5'd31) begin
                        count <= '0;
                        if (mask == 4'd15) begin
                            state <= IDLE;
                        end else begin
                            state <= LOAD;
                            mask  <= mask + 4'd1;
                        end
                    end else begin
                        count <= count + 5'd1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // TRANSFORM ARRAY
    function automatic int symbol_row(input int position);
        return (position < 16) ? position - 1 : position - 2;
    endfunction

    // One constant-geometry stage: out[2k] = in[k] + in[k+16], out[2k+1] = in[k] - in[k+16].
    // Five passes give the Walsh-Hadamard transform in natural order.
    // In SCAN the array shifts down by one, so value[0] walks j = 0..31.
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 32; i++) begin
            case (state)
                LOAD: begin
                    if ((i == 0) || (i == 16)) begin
                        value[i] <= '0;
                    end else if (signs[i]) begin
                        value[i] <= -WIDTH'($signed(ec_soft[8*symbol_row(i) +: 8]));
                    end else begin
                        value[i] <= WIDTH'($signed(ec_soft[8*symbol_row(i) +: 8]));
                    end
                end
                STAGE: begin
                    if (i[0]) begin
                        value[i] <= value[i/2] - value[i/2 + 16];
                    end else begin
                        value[i] <= value[i/2] + value[i/2 + 16];
                    end
                end
                SCAN: begin
                    if (i < 31) begin
                        value[i] <= value[i + 1];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // BEST CANDIDATE
    logic [WIDTH-1:0] magnitude;
    logic [WIDTH-1:0] best_magnitude;
    logic [3:0]       best_mask;
    logic [4:0]       best_index;
    logic             best_negative;
    logic             better;

    assign magnitude = value[0][WIDTH-1] ? -value[0] : value[0];
    assign better    = (magnitude > best_magnitude);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= '0;
            best_mask      <= '0;
            best_index     <= '0;
            best_negative  <= 1'b0;
        end else if (state == IDLE && start) begin
            best_magnitude <= '0;
            best_mask      <= '0;
            best_index     <= '0;
            best_negative  <= 1'b0;
        end else if (state == SCAN && better) begin
            best_magnitude <= magnitude;
            best_mask      <= mask;
            best_index     <= count;
            best_negative  <= value[0][WIDTH-1];
        end
    end

    // RESULT
    // With no candidate above zero the first position stays selected, as the scan order requires.
    logic finish;
    logic detected;

    assign finish   = (state == SCAN) && (count == 5'd31) && (mask == 4'd15);
    assign detected = (best_magnitude >= dtx_threshold);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_q <= 1'b0;
            done     <= 1'b0;
            dtx      <= 1'b0;
            etfci    <= '0;
            rsn      <= '0;
            happy    <= 1'b0;
        end else begin
            finish_q <= finish;
            done     <= finish_q;
            if (finish_q) begin
                dtx <= !detected;
                if (detected) begin
                    etfci <= {best_mask, best_negative, best_index[4:3]};
                    rsn   <= best_index[2:1];
                    happy <= best_index[0];
                end else begin
                    etfci <= '0;
                    rsn   <= '0;
                    happy <= 1'b0;
                end
            end
        end
    end

endmodule
