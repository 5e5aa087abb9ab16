// Invariants that tie the design copy of the pair miter to the mutated copy, proved with its trigger.
module pair_invariants (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sf_go,
  input  logic [15:0]  cfg_rnti,
  input  logic         launch,
  input  logic         launch_pair,
  input  logic [6:0]   decode_k,
  input  logic [1:0][11:0] decode_tag,
  input  logic [1:0]   result_accept,
  input  logic [1:0][2:0][4:0] soft_values,
  input  logic [7:0]   tracked_pick,
  input  logic [127:0] initial_word,
  input  logic [127:0] other_word,
  input  logic [1:0][127:0] idle_word
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] TRACE  = 3'd2;
  localparam logic [2:0] RESULT = 3'd3;

  logic trigger;

  pair_miter #(
    .SCAN_FREE (1'b0)
  ) u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en_pin  (1'b0),
    .sf_go        (sf_go),
    .cfg_rnti     (cfg_rnti),
    .launch       (launch),
    .launch_pair  (launch_pair),
    .decode_k     (decode_k),
    .decode_tag   (decode_tag),
    .result_accept(result_accept),
    .soft_values  (soft_values),
    .tracked_pick (tracked_pick),
    .initial_word (initial_word),
    .other_word   (other_word),
    .idle_word    (idle_word),
    .trigger      (trigger)
  );

  // ENGINE 0, DESIGN COPY
  logic [2:0]  d_state;
  logic [6:0]  d_k_last;
  logic        d_soft_read;
  logic [6:0]  d_soft_index;
  logic        d_read_pass;
  logic [6:0]  d_step_index;
  logic        d_step_pass;
  logic        d_bm_valid;
  logic [2:0]  d_search_delay;
  logic        d_trace_reading;
  logic [6:0]  d_trace_address;
  logic        d_ce;
  logic        d_we;
  logic [7:0]  d_addr;
  logic [1:0]  d_read_delay;
  logic [6:0]  d_trace_index;
  logic        d_result_valid;

  assign d_state         = u_pair.g_copy[0].g_engine[0].u_engine.state;
  assign d_k_last        = u_pair.g_copy[0].g_engine[0].u_engine.k_last;
  assign d_soft_read     = u_pair.g_copy[0].g_engine[0].u_engine.soft_read;
  assign d_soft_index    = u_pair.g_copy[0].g_engine[0].u_engine.soft_index;
  assign d_read_pass     = u_pair.g_copy[0].g_engine[0].u_engine.read_pass;
  assign d_step_index    = u_pair.g_copy[0].g_engine[0].u_engine.step_index;
  assign d_step_pass     = u_pair.g_copy[0].g_engine[0].u_engine.step_pass;
  assign d_bm_valid      = u_pair.g_copy[0].g_engine[0].u_engine.bm_valid;
  assign d_search_delay  = u_pair.g_copy[0].g_engine[0].u_engine.search_delay;
  assign d_trace_reading = u_pair.g_copy[0].g_engine[0].u_engine.trace_reading;
  assign d_trace_address = u_pair.g_copy[0].g_engine[0].u_engine.trace_address;
  assign d_ce            = u_pair.g_copy[0].g_engine[0].u_engine.survivor_ce;
  assign d_we            = u_pair.g_copy[0].g_engine[0].u_engine.survivor_we;
  assign d_addr          = u_pair.g_copy[0].g_engine[0].u_engine.survivor_addr;
  assign d_read_delay    = u_pair.g_copy[0].g_engine[0].u_engine.read_delay;
  assign d_trace_index   = u_pair.g_copy[0].g_engine[0].u_engine.trace_index;
  assign d_result_valid  = u_pair.g_copy[0].g_engine[0].u_engine.result_valid;

  // Valid stages of engine 0's dematcher, from the request to the trellis step
  logic [4:0] chain;

  assign chain = {u_pair.g_dematcher[0].u_rate_dematcher.address_valid,
                  u_pair.g_dematcher[0].u_rate_dematcher.rank_valid,
                  u_pair.g_dematcher[0].u_rate_dematcher.select_valid,
                  u_pair.g_dematcher[0].u_rate_dematcher.soft_valid,
                  d_bm_valid};

  // Counts of one decode in 9 bits, so that 2K = 256 fits
  logic [8:0] length;
  logic [8:0] reads_done;
  logic [8:0] steps_done;
  logic [8:0] in_flight;
  logic [2:0] trace_queue;
  logic [8:0] reads_left;
  logic [8:0] words_queued;
  logic       port_read;

  assign length       = 9'(d_k_last) + 9'd1;
  assign reads_done   = d_soft_read ? (d_read_pass ? length : 9'd0) + 9'(d_soft_index) : 2 * length;
  assign steps_done   = (d_step_pass ? length : 9'd0) + 9'(d_step_index);
  assign in_flight    = 9'(chain[0]) + 9'(chain[1]) + 9'(chain[2]) + 9'(chain[3]) + 9'(chain[4]);
  assign port_read    = d_ce & ~d_we;
  assign trace_queue  = {port_read, d_read_delay[0], d_read_delay[1]};
  assign reads_left   = d_trace_reading ? 9'(d_trace_address) + 9'd1 : 9'd0;
  assign words_queued = 9'(trace_queue[0]) + 9'(trace_queue[1]) + 9'(trace_queue[2]);

  function automatic logic contiguous(input logic [4:0] bits);
    return bits inside {5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111, 5'b11111,
                        5'b00010, 5'b00110, 5'b01110, 5'b11110, 5'b00100, 5'b01100,
                        5'b11100, 5'b01000, 5'b11000, 5'b10000};
  endfunction

  logic design_ok;

  always_comb begin
    design_ok = d_state inside {IDLE, DECODE, TRACE, RESULT};
    design_ok &= d_result_valid == (d_state == RESULT);
    design_ok &= d_addr[7] == 1'b0;

    // Outside a decode nothing is in flight
    if (d_state != DECODE) begin
      design_ok &= !d_soft_read && chain == '0;
    end
    if (d_state != TRACE) begin
      design_ok &= d_search_delay == '0 && !d_trace_reading && d_read_delay == '0;
      design_ok &= !d_ce || (d_state == DECODE && d_we);
    end

    // Trellis steps trail the requests through the dematcher
    if (d_state == DECODE) begin
      design_ok &= d_step_index <= d_k_last && d_soft_index <= d_k_last;
      design_ok &= !(d_soft_read && !d_read_pass && d_step_pass);
      design_ok &= reads_done == steps_done + in_flight;
      design_ok &= contiguous(chain);
      design_ok &= !d_soft_read || chain == '0 || chain[4];
      design_ok &= steps_done == '0 || chain[0];
      design_ok &= d_soft_read || chain != '0;
      if (!d_step_pass) begin
        design_ok &= !d_ce;
      end else if (d_ce) begin
        design_ok &= d_we && d_addr[6:0] == d_step_index - 7'd1;
      end else begin
        design_ok &= d_step_index == '0;
      end
    end

    // The traceback reads K words, the first on the edge after the final write
    if (d_state == TRACE) begin
      design_ok &= d_step_pass;
      design_ok &= !d_trace_reading || d_trace_address <= d_k_last;
      design_ok &= !d_ce || d_addr[6:0] <= d_k_last;
      design_ok &= d_trace_index <= d_k_last;
      design_ok &= reads_left + words_queued == 9'(d_trace_index) + 9'd1;
      design_ok &= trace_queue inside {3'b000, 3'b001, 3'b010, 3'b100, 3'b011, 3'b110, 3'b111};
      design_ok &= d_trace_reading ? trace_queue inside {3'b000, 3'b100, 3'b110, 3'b111} : trace_queue != '0;
      design_ok &= d_trace_index == d_k_last || trace_queue[0];
      design_ok &= d_search_delay inside {3'b000, 3'b001, 3'b010, 3'b100};
      design_ok &= !d_we || d_search_delay == 3'b001;
      if (d_search_delay == 3'b001) begin
        design_ok &= trace_queue == '0 && d_trace_reading && d_trace_address == d_k_last
                     && d_trace_index == d_k_last && d_we;
      end
      if (d_search_delay == 3'b010) begin
        design_ok &= trace_queue[1:0] == '0 && d_trace_index == d_k_last;
      end
      if (d_search_delay == 3'b100) begin
        design_ok &= trace_queue[0] == 1'b0 && d_trace_index == d_k_last;
      end
    end
  end

  // ENGINE 0, DESIGN AGAINST MUTANT
  // During the second pass (window) the mutant is in TRACE with its read side idle, and it
  // writes the same words as the design. Its trace and CRC registers count only from the
  // final step of the second pass, which reloads them in both copies.
  logic window;
  logic pair_ok;

  assign window = d_state == DECODE && d_step_pass;

  always_comb begin
    pair_ok = u_pair.g_copy[1].g_engine[0].u_engine.state == (window ? TRACE : d_state);
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.k_last == d_k_last;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.result_tag == u_pair.g_copy[0].g_engine[0].u_engine.result_tag;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.soft_read == d_soft_read;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.soft_index == d_soft_index;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.read_pass == d_read_pass;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.bm_valid == d_bm_valid;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.step_index == d_step_index;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.read_delay == d_read_delay;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.result_valid == d_result_valid;
    pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.pm_clear == u_pair.g_copy[0].g_engine[0].u_engine.pm_clear;

    if (d_state == DECODE) begin
      pair_ok &= !u_pair.g_copy[1].g_engine[0].u_engine.survivor_ce
                 || u_pair.g_copy[1].g_engine[0].u_engine.survivor_we;
    end
    if (window && d_ce) begin
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.survivor_ce
                 && u_pair.g_copy[1].g_engine[0].u_engine.survivor_we
                 && u_pair.g_copy[1].g_engine[0].u_engine.survivor_addr == d_addr;
    end
    if (!window) begin
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.trace_reading == d_trace_reading;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.trace_address == d_trace_address;
    end
    if (d_state != DECODE) begin
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.survivor_ce == d_ce;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.survivor_we == d_we;
      pair_ok &= !d_ce || u_pair.g_copy[1].g_engine[0].u_engine.survivor_addr == d_addr;
    end

    // The mutant's extra search pulse, from the first final step, leaves before the design's
    if (d_state != DECODE) begin
      pair_ok &= (u_pair.g_copy[1].g_engine[0].u_engine.search_delay & d_search_delay) == d_search_delay;
      pair_ok &= (u_pair.g_copy[1].g_engine[0].u_engine.search_delay & (d_search_delay - 3'd1)) == '0;
    end
    if (d_state == TRACE || d_state == RESULT) begin
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.trace_index == d_trace_index;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.parity_left == u_pair.g_copy[0].g_engine[0].u_engine.parity_left;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.parity == u_pair.g_copy[0].g_engine[0].u_engine.parity;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.remainder == u_pair.g_copy[0].g_engine[0].u_engine.remainder;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.weight == u_pair.g_copy[0].g_engine[0].u_engine.weight;
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.result_payload == u_pair.g_copy[0].g_engine[0].u_engine.result_payload;
    end
    if (d_state == TRACE && d_search_delay == '0) begin
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.trace_state == u_pair.g_copy[0].g_engine[0].u_engine.trace_state;
    end
    if (d_state == RESULT) begin
      pair_ok &= u_pair.g_copy[1].g_engine[0].u_engine.result_pass == u_pair.g_copy[0].g_engine[0].u_engine.result_pass;
    end
  end

  // ENGINE 1
  // Engine 1 is not mutated, and its copies read equal words, so every register agrees.
  logic twin_ok;

  always_comb begin
    twin_ok = u_pair.g_copy[1].g_engine[1].u_engine.state == u_pair.g_copy[0].g_engine[1].u_engine.state;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.k_last == u_pair.g_copy[0].g_engine[1].u_engine.k_last;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.result_tag == u_pair.g_copy[0].g_engine[1].u_engine.result_tag;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.soft_read == u_pair.g_copy[0].g_engine[1].u_engine.soft_read;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.soft_index == u_pair.g_copy[0].g_engine[1].u_engine.soft_index;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.read_pass == u_pair.g_copy[0].g_engine[1].u_engine.read_pass;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.bm_valid == u_pair.g_copy[0].g_engine[1].u_engine.bm_valid;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.pm_clear == u_pair.g_copy[0].g_engine[1].u_engine.pm_clear;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.step_index == u_pair.g_copy[0].g_engine[1].u_engine.step_index;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.step_pass == u_pair.g_copy[0].g_engine[1].u_engine.step_pass;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.search_delay == u_pair.g_copy[0].g_engine[1].u_engine.search_delay;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.trace_reading == u_pair.g_copy[0].g_engine[1].u_engine.trace_reading;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.trace_address == u_pair.g_copy[0].g_engine[1].u_engine.trace_address;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.survivor_ce == u_pair.g_copy[0].g_engine[1].u_engine.survivor_ce;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.survivor_we == u_pair.g_copy[0].g_engine[1].u_engine.survivor_we;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.read_delay == u_pair.g_copy[0].g_engine[1].u_engine.read_delay;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.trace_state == u_pair.g_copy[0].g_engine[1].u_engine.trace_state;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.trace_index == u_pair.g_copy[0].g_engine[1].u_engine.trace_index;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.parity_left == u_pair.g_copy[0].g_engine[1].u_engine.parity_left;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.parity == u_pair.g_copy[0].g_engine[1].u_engine.parity;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.remainder == u_pair.g_copy[0].g_engine[1].u_engine.remainder;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.weight == u_pair.g_copy[0].g_engine[1].u_engine.weight;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.result_payload == u_pair.g_copy[0].g_engine[1].u_engine.result_payload;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.result_valid == u_pair.g_copy[0].g_engine[1].u_engine.result_valid;
    twin_ok &= u_pair.g_copy[1].g_engine[1].u_engine.result_pass == u_pair.g_copy[0].g_engine[1].u_engine.result_pass;
  end

  // SURVIVOR STORE
  // The stored words may differ only at an address that the design has not yet rewritten in
  // the second pass, or at one that the traceback of this decode never reads.
  logic [7:0] tracked;
  logic       store_ok;

  assign tracked = u_pair.tracked;

  always_comb begin
    store_ok = u_pair.read_taken[0] == u_pair.read_taken[1];
    store_ok &= !u_pair.read_taken[0] || u_pair.macro_rdata[0] == u_pair.macro_rdata[1];
    store_ok &= u_pair.survivor_rdata[0] == u_pair.survivor_rdata[1];
    if (!u_pair.begun) begin
      store_ok &= u_pair.shadow[0] == u_pair.shadow[1];
    end else if (u_pair.shadow[0] != u_pair.shadow[1]) begin
      case (d_state)
        DECODE:  store_ok &= !d_step_pass || !d_ce || tracked >= d_addr;
        TRACE:   store_ok &= tracked > {1'b0, d_k_last} || (d_ce && d_we && d_addr == tracked);
        default: store_ok &= 1'b1;
      endcase
    end
  end

  // CHECKS
  // TRIGGER_ONLY leaves the trigger alone, for a search of the ports' behaviour.
  always_comb begin
    assert (!trigger);
`ifndef TRIGGER_ONLY
    assert (design_ok);
    assert (pair_ok);
    assert (twin_ok);
    assert (store_ok);
`endif
  end

  // Both copies finish a decode of K = 3, and the design reads the tracked word.
  always_comb begin
    cover (d_result_valid && d_k_last == 7'd2 && u_pair.g_copy[1].g_engine[0].u_engine.result_valid);
    cover (port_read && d_addr == tracked);
  end

endmodule
