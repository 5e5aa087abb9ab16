// Tail-biting Viterbi decoder for one candidate, with traceback and the masked CRC-16 check.
module viterbi_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sf_go,
  input  logic [15:0] cfg_rnti,

  input  logic        start,
  input  logic [6:0]  start_k,
  input  logic [11:0] start_tag,
  output logic        idle,

  output logic        soft_read,
  output logic [6:0]  soft_index,
  output logic        soft_last,
  input  logic        soft_valid,
  input  logic [4:0]  soft_x0,
  input  logic [4:0]  soft_x1,
  input  logic [4:0]  soft_x2,

  output logic        survivor_ce,
  output logic        survivor_we,
  output logic [7:0]  survivor_addr,
  output logic [63:0] survivor_wdata,
  input  logic [63:0] survivor_rdata,

  output logic        result_valid,
  output logic        result_pass,
  output logic [63:0] result_payload,
  output logic [11:0] result_tag,
  input  logic        result_accept
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TRACE,
    RESULT
  } state_t;

  state_t     state;
  logic [6:0] k_last;                   // K - 1
  logic       decode_begin;
  logic       start_clk;

  // An engine whose result is taken counts as idle at once, so the next round can start on
  // the following edge.
  assign idle = (state == IDLE) | ((state == RESULT) & result_accept);

  // Encoder outputs {d2, d1, d0} from state p on input u
  function automatic logic [2:0] code_pattern(input logic [5:0] p, input logic u);
    logic d0;
    logic d1;
    logic d2;
    d0 = u ^ p[4] ^ p[3] ^ p[1] ^ p[0];
    d1 = u ^ p[5] ^ p[4] ^ p[3] ^ p[0];
    d2 = u ^ p[5] ^ p[4] ^ p[2] ^ p[0];
    return {d2, d1, d0};
  endfunction

  // CONTROL
  logic       final_step;
  logic       trace_word;
  logic       trace_end;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start) state <= DECODE;
        DECODE:  if (final_step) state <= TRACE;
        TRACE:   if (trace_end) state <= RESULT;
        RESULT:  if (result_accept) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  assign decode_begin = (state == IDLE) & start;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (decode_begin),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    k_last     <= start_k - 7'd1;
    result_tag <= start_tag;
  end

  // SOFT VALUE REQUESTS
  // Both passes read x(0) .. x(K-1), back to back.
  logic read_pass;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      soft_read  <= 1'b0;
      soft_index <= '0;
      read_pass  <= 1'b0;
    end else if (state == IDLE && start) begin
      soft_read  <= 1'b1;
      soft_index <= '0;
      read_pass  <= 1'b0;
    end else if (soft_read) begin
      if (soft_index == k_last) begin
        soft_index <= '0;
        read_pass  <= 1'b1;
        soft_read  <= ~read_pass;
      end else begin
        soft_index <= soft_index + 7'd1;
      end
    end
  end

  assign soft_last = soft_read & read_pass & (soft_index == k_last);

  // BRANCH METRICS
  // Pattern {d2, d1, d0} negates x_s where d_s = 1.
  logic             bm_valid;
  logic [7:0][6:0]  bm;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      bm[pattern] <= (pattern[0] ? -7'(signed'(soft_x0)) : 7'(signed'(soft_x0)))
                   + (pattern[1] ? -7'(signed'(soft_x1)) : 7'(signed'(soft_x1)))
                   + (pattern[2] ? -7'(signed'(soft_x2)) : 7'(signed'(soft_x2)));
    end
  end

  // STEP COUNT
  logic [6:0] step_index;
  logic       step_pass;
  logic       pm_clear;

  assign final_step = bm_valid & step_pass & (step_index == k_last);

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      step_index <= '0;
      step_pass  <= 1'b0;
      pm_clear   <= 1'b0;
    end else begin
      pm_clear <= (state == IDLE) & start;
      if (state == IDLE && start) begin
        step_index <= '0;
        step_pass  <= 1'b0;
      end else if (bm_valid) begin
        if (step_index == k_last) begin
          step_index <= '0;
          step_pass  <= 1'b1;
        end else begin
          step_index <= step_index + 7'd1;
        end
      end
    end
  end

  // ACS ARRAY
  // The path metrics and decisions see a clock edge only on a trellis step or the clear
  // before pass 1, so they need no load enable.
  logic             array_clk;
  logic [63:0][9:0] pm;
  logic [63:0]      decision;
  logic [63:0]      decision_reg;

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (bm_valid | pm_clear),
    .test_enable (scan_en),
    .gclk        (array_clk)
  );

  for (genvar s = 0; s < 64; s++) begin : g_acs
    localparam logic [2:0] UPPER = code_pattern(6'(2 * (s % 32)), 1'(s / 32));
    localparam logic [2:0] LOWER = code_pattern(6'(2 * (s % 32) + 1), 1'(s / 32));

    acs_unit u_acs (
      .clk           (array_clk),
      .clear         (pm_clear),
      .step          (bm_valid),
      .pm_upper      (pm[2 * (s % 32)]),
      .pm_lower      (pm[2 * (s % 32) + 1]),
      .bm_upper      (bm[UPPER]),
      .bm_lower      (bm[LOWER]),
      .decision      (decision[s]),
      .pm            (pm[s])
    );
  end

  always_ff @(posedge array_clk) begin
    decision_reg <= decision;
  end

  // BEST STATE
  // The search stages follow the frozen metrics, so the best state is ready on the
  // third edge after the final step, together with the first survivor word.
  logic [5:0] best;
  logic [2:0] search_delay;

  best_state u_best_state (
    .clk     (clk),
    .metrics (pm),
    .best    (best)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      search_delay <= '0;
    end else begin
      search_delay <= {search_delay[1:0], final_step};
    end
  end

  // SURVIVOR MEMORY
  // Pass 2 writes step i at address i. The traceback reads K-1 down to 0, and the word of
  // a read issued on one edge is on survivor_rdata after the second edge that follows.
  logic       trace_reading;
  logic [6:0] trace_address;
  logic [1:0] read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      trace_reading <= 1'b0;
      trace_address <= '0;
    end else if (final_step) begin
      trace_reading <= 1'b1;
      trace_address <= k_last;
    end else if (trace_reading) begin
      trace_reading <= (trace_address != 7'd0);
      trace_address <= trace_address - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      survivor_ce <= 1'b0;
      survivor_we <= 1'b0;
      read_delay  <= '0;
    end else begin
      survivor_ce <= (bm_valid & step_pass) | trace_reading;
      survivor_we <= bm_valid & step_pass;
      read_delay  <= {read_delay[0], survivor_ce & ~survivor_we};
    end
  end

  always_ff @(posedge clk) begin
    survivor_addr <= {1'b0, (bm_valid & step_pass) ? step_index : trace_address};
  end

  assign survivor_wdata = decision_reg;
  assign trace_word     = read_delay[1];

  // TRACEBACK
  logic [5:0]  trace_state;
  logic [6:0]  trace_index;
  logic [4:0]  parity_left;
  logic        decoded_bit;

  assign decoded_bit = trace_state[5];
  assign trace_end   = trace_word & (trace_index == 7'd0);

  always_ff @(posedge clk) begin
    if (search_delay[2]) begin
      trace_state <= best;
    end else if (trace_word) begin
      trace_state <= {trace_state[4:0], survivor_rdata[trace_state]};
    end
  end

  // CRC
  // Bits leave the traceback last first, so the CRC is built backwards. Payload bit n adds
  // x^(16 + A-1-n) mod g, which starts at x^16 mod g = 0x1021 and gains a factor x per bit.
  logic [15:0] parity;
  logic [15:0] remainder;
  logic [15:0] remainder_next;
  logic [15:0] weight;
  logic        check_step;
  logic        check_clk;

  assign remainder_next = remainder ^ (decoded_bit ? weight : 16'h0000);
  assign check_step     = final_step | trace_word;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_step),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (final_step) begin
      trace_index    <= k_last;
      parity_left    <= 5'd16;
      parity         <= '0;
      remainder      <= '0;
      weight         <= 16'h1021;
      result_payload <= '0;
    end else begin
      trace_index <= trace_index - 7'd1;
      if (parity_left != 5'd0) begin
        parity_left <= parity_left - 5'd1;
        parity      <= {decoded_bit, parity[15:1]};
      end else begin
        result_payload <= {decoded_bit, result_payload[63:1]};
        remainder      <= remainder_next;
        weight         <= {weight[14:0], 1'b0} ^ (weight[15] ? 16'h1021 : 16'h0000);
      end
    end
  end

  // RESULT
  // The last bit is payload bit 0, so the check takes its remainder before it is stored.
  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      result_valid <= 1'b0;
    end else if (trace_end) begin
      result_valid <= 1'b1;
    end else if (result_accept) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_end) begin
      result_pass <= (parity == (remainder_next ^ cfg_rnti));
    end
  end

endmodule
