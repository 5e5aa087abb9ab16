// Flips the LLR signs by the PDCCH scrambling sequence in one pass over the LLR store.
module llr_descrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sf_go,

  input  logic         cfi_valid,
  input  logic         deint_done,
  input  logic [9:0]   m_quad,

  output logic         gold_start,
  output logic         gold_advance,
  input  logic         gold_ready,
  input  logic [31:0]  gold_word,

  output logic         desc_llr_ce,
  output logic         desc_llr_we,
  output logic [7:0]   desc_llr_addr,
  output logic [127:0] desc_llr_wdata,
  input  logic [127:0] llr_rdata,

  output logic         fe_done,
  output logic         fe_busy
);

  // Requests go straight to the deinterleaver's port register. A read leaves on an even
  // cycle of the pass and its data is on llr_rdata three cycles later, where it is flipped
  // and written back at once, so writes take the odd cycles.
  localparam int READ_TO_DATA = 3;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CFI,
    SEED,
    WAIT,
    PASS,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic [7:0] read_word;
  logic [7:0] last_word;
  logic       read_turn;
  logic       issue_read;
  logic [READ_TO_DATA-1:0] returning;
  logic       data_valid;
  logic [7:0] data_word;

  assign last_word  = 8'((m_quad + 10'd3) >> 2) - 8'd1;
  assign issue_read = (state == PASS) && read_turn;
  assign data_valid = returning[READ_TO_DATA-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (sf_go) begin
      state <= WAIT_CFI;
    end else begin
      case (state)
        WAIT_CFI: if (cfi_valid) state <= SEED;
        SEED:     state <= WAIT;
        WAIT:     if (deint_done && gold_ready) state <= PASS;
        PASS:     if (issue_read && read_word == last_word) state <= DRAIN;
        DRAIN:    if (data_valid && data_word == last_word) state <= DONE;
        default: ;
      endcase
    end
  end

  assign gold_start = (state == SEED);

  always_ff @(posedge clk) begin
    if (state != PASS) begin
      read_word <= 8'd0;
      read_turn <= 1'b1;
    end else begin
      read_turn <= ~read_turn;
      if (issue_read) begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      returning <= '0;
    end else begin
      returning <= {returning[READ_TO_DATA-2:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    if (state != PASS && state != DRAIN) begin
      data_word <= 8'd0;
    end else if (data_valid) begin
      data_word <= data_word + 8'd1;
    end
  end

  // WRITE BACK
  // One Gold word covers the 32 LLRs of a store word. Quadruplets at or above M_quad in
  // the last word are written as 0.
  logic [3:0]   data_quads;
  logic [127:0] flipped;

  assign gold_advance = data_valid;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      data_quads[slot] = {data_word, 2'(slot)} < m_quad;
    end
    for (int n = 0; n < 32; n++) begin
      logic signed [3:0] value;
      value = llr_rdata[4 * n +: 4];
      flipped[4 * n +: 4] = !data_quads[n / 8] ? 4'd0 : (gold_word[n] ? -value : value);
    end
  end

  assign desc_llr_ce    = issue_read | data_valid;
  assign desc_llr_we    = data_valid;
  assign desc_llr_addr  = data_valid ? data_word : read_word;
  assign desc_llr_wdata = flipped;

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_done <= 1'b0;
      fe_busy <= 1'b0;
    end else begin
      fe_done <= (state == DONE) && !fe_done && !sf_go && fe_busy;
      fe_busy <= sf_go | (fe_busy & ~fe_done);
    end
  end

endmodule
