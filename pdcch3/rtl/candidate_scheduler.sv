// Search-space hashing, candidate order and the candidate table of the pair and the third engine.
module candidate_scheduler #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sf_go,
  input  logic [3:0]                    sf_num,
  input  logic [15:0]                   cfg_rnti,
  input  logic [6:0]                    cfg_size_a,
  input  logic [6:0]                    cfg_size_b,
  input  logic                          fe_done,
  input  logic [6:0]                    fe_n_cce,

  output logic [NUM_ENGINES-1:0]        fill_start,
  output logic [1:0][6:0]               fill_cce,
  output logic [1:0][1:0]               fill_level,
  output logic [6:0]                    fill_k,
  output logic [6:0]                    fill_cce_third,
  output logic [1:0]                    fill_level_third,
  output logic [6:0]                    fill_k_third,
  input  logic [NUM_ENGINES-1:0]        fill_empty,
  input  logic [NUM_ENGINES-1:0]        fill_full,

  input  logic [NUM_ENGINES-1:0]        llr_request,
  input  logic [NUM_ENGINES-1:0][7:0]   llr_address,
  output logic [NUM_ENGINES-1:0]        llr_grant,
  output logic                          dec_llr_ce,
  output logic [7:0]                    dec_llr_addr,

  output logic [NUM_ENGINES-1:0]        decode_start,
  output logic [6:0]                    decode_k,
  output logic [1:0][11:0]              decode_tag,
  output logic [6:0]                    decode_k_third,
  output logic [11:0]                   decode_tag_third,
  input  logic [NUM_ENGINES-1:0]        engine_idle,

  output logic                          schedule_empty,
  output logic                          dec_busy
);

  // A decode tag holds the first CCE, level, size and space in their DCI word order, then the
  // flag of the last scheduled candidate. Engines 0 and 1 are the lockstep pair, engine 2 is
  // the third engine.

  if (NUM_ENGINES != 3) begin : g_engine_count_check
    $fatal(1, "candidate_scheduler: NUM_ENGINES must be 3, got %0d", NUM_ENGINES);
  end

  localparam logic [16:0] HASH_PRIME  = 17'd65537;
  localparam logic [15:0] HASH_FACTOR = 16'd39827;

  // HASH
  // Y(k) = 39827 * Y(k-1) mod 65537 by shift and add, one factor bit every two cycles. The
  // first cycle doubles the sum, the second adds Y(k-1) where the bit is set. Both sums stay
  // below 65537, so each needs at most one subtraction of the prime. The add works against
  // 65537 - Y(k-1), prepared in the doubling cycle, so that the sum and the sum less the prime
  // come from two adders side by side.
  logic        hash_load;
  logic        hash_busy;
  logic        hash_ready;
  logic        hash_add;
  logic [3:0]  hash_bit;
  logic [4:0]  hash_rounds;
  logic [16:0] hash_y;
  logic [16:0] hash_sum;
  logic [3:0]  sf_value;
  logic        hash_step;
  logic        hash_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_load <= 1'b0;
    end else begin
      hash_load <= sf_go;
    end
  end

  always_ff @(posedge clk) begin
    if (sf_go) begin
      sf_value <= sf_num;
    end
  end

  logic [16:0] hash_y_complement;
  logic [17:0] doubled;
  logic [17:0] added;
  logic [17:0] added_wrapped;
  logic [16:0] product;

  assign doubled       = {hash_sum, 1'b0};
  assign added         = 18'(hash_sum) + 18'(hash_y);
  assign added_wrapped = 18'(hash_sum) - 18'(hash_y_complement);
  assign product       = HASH_FACTOR[hash_bit] ? (added_wrapped[17] ? added[16:0] : added_wrapped[16:0]) : hash_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      hash_busy  <= 1'b0;
      hash_ready <= 1'b0;
    end else if (hash_load) begin
      hash_busy  <= 1'b1;
      hash_ready <= 1'b0;
    end else if (hash_busy && hash_add && hash_bit == 4'd0 && hash_rounds == 5'd1) begin
      hash_busy  <= 1'b0;
      hash_ready <= 1'b1;
    end
  end

  // The hash registers have no reset and may step during one. hash_load sets each of them
  // before it is read, except the complement, which the first doubling cycle sets.
  assign hash_step = ~sf_go & (hash_load | hash_busy);

  clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (hash_step),
    .test_enable (scan_en),
    .gclk        (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (hash_load) begin
      hash_y      <= {1'b0, cfg_rnti};
      hash_sum    <= '0;
      hash_bit    <= 4'd15;
      hash_add    <= 1'b0;
      hash_rounds <= 5'(sf_value) + 5'd1;
    end else begin
      hash_add <= ~hash_add;
      if (!hash_add) begin
        hash_sum          <= (doubled >= 18'(HASH_PRIME)) ? 17'(doubled - 18'(HASH_PRIME)) : doubled[16:0];
        hash_y_complement <= HASH_PRIME - hash_y;
      end else begin
        hash_bit <= hash_bit - 4'd1;
        if (hash_bit == 4'd0) begin
          hash_y      <= product;
          hash_sum    <= '0;
          hash_rounds <= hash_rounds - 5'd1;
        end else begin
          hash_sum <= product;
        end
      end
    end
  end

  // START OF DECODING
  logic       fe_seen;
  logic [6:0] n_cce;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      fe_seen        <= 1'b0;
      schedule_empty <= 1'b0;
    end else begin
      schedule_empty <= fe_done & (fe_n_cce == 7'd0);
      if (fe_done) begin
        fe_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fe_done) begin
      n_cce <= fe_n_cce;
    end
  end

  // SPREAD REMAINDERS
  // Y mod floor(N_CCE / L) for the four levels by restoring division, one bit of Y a cycle.
  // A level whose spread is 0 has no candidate, so its remainder is never used.
  logic            divide_busy;
  logic            divide_ready;
  logic            divide_begin;
  logic            divide_step;
  logic            divide_clk;
  logic [4:0]      divide_bit;
  logic            dividend_bit;
  logic [3:0][6:0] spread;
  logic [3:0][6:0] remainder;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      spread[level] = n_cce >> level;
    end
  end

  assign divide_begin = fe_seen & hash_ready & ~divide_busy & ~divide_ready & (n_cce != 7'd0);
  assign divide_step  = ~sf_go & (divide_begin | divide_busy);

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      divide_busy  <= 1'b0;
      divide_ready <= 1'b0;
    end else if (divide_begin) begin
      divide_busy <= 1'b1;
    end else if (divide_busy && divide_bit == 5'd0) begin
      divide_busy  <= 1'b0;
      divide_ready <= 1'b1;
    end
  end

  // divide_bit counts 16 down to 0 while the division runs, so the bound only gives a
  // defined value to the idle cycles, whose bit is never used.
  assign dividend_bit = (divide_bit <= 5'd16) ? hash_y[divide_bit] : 1'b0;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_step),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_begin) begin
      divide_bit <= 5'd16;
      remainder  <= '0;
    end else begin
      for (int level = 0; level < 4; level++) begin
        logic [7:0] partial;
        partial = {remainder[level], dividend_bit};
        remainder[level] <= (partial >= 8'(spread[level])) ? 7'(partial - 8'(spread[level])) : partial[6:0];
      end
      divide_bit <= divide_bit - 5'd1;
    end
  end

  // CANDIDATE WALK
  // Per size: UE level 1 (6), UE level 2 (6), common level 4 (4), common level 8 (2),
  // UE level 4 (2), UE level 8 (2). Candidate m exists when m < min(M, spread). A UE
  // candidate at level 4 or 8 that starts on a common candidate of its level is dropped.
  function automatic logic [1:0] group_level(input logic [2:0] group);
    case (group)
      3'd0:    return 2'd0;
      3'd1:    return 2'd1;
      3'd2:    return 2'd2;
      3'd3:    return 2'd3;
      3'd4:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] group_count(input logic [2:0] group);
    case (group)
      3'd0, 3'd1: return 3'd6;
      3'd2:       return 3'd4;
      default:    return 3'd2;
    endcase
  endfunction

  function automatic logic group_common(input logic [2:0] group);
    return (group == 3'd2) || (group == 3'd3);
  endfunction

  localparam int QUEUE_DEPTH = 4;

  logic       walk_busy;
  logic       walk_done;
  logic       walk_size;
  logic [2:0] walk_group;
  logic [2:0] walk_m;
  logic [6:0] walk_index;

  logic [1:0] walk_level;
  logic [6:0] walk_spread;
  logic [6:0] walk_limit;
  logic       walk_space;
  logic       walk_duplicate;
  logic       walk_exists;
  logic       walk_stall;
  logic       walk_group_end;
  logic [2:0] next_group;
  logic [6:0] next_index;
  logic       walk_begin;
  logic       walk_step;
  logic       walk_clk;

  logic [2:0] queue_count;
  logic       queue_push;

  // Level, spread and candidate count of a group are loaded as the walk enters it.
  function automatic logic [6:0] group_limit(input logic [2:0] group);
    logic [6:0] group_spread;
    group_spread = spread[group_level(group)];
    return (7'(group_count(group)) < group_spread) ? 7'(group_count(group)) : group_spread;
  endfunction

  assign walk_space = ~group_common(walk_group);

  always_comb begin
    walk_duplicate = 1'b0;
    if (walk_group == 3'd4) begin
      walk_duplicate = (walk_index < 7'd4) & (walk_index < walk_spread);
    end else if (walk_group == 3'd5) begin
      walk_duplicate = (walk_index < 7'd2) & (walk_index < walk_spread);
    end
  end

  assign walk_exists    = walk_busy & (7'(walk_m) < walk_limit);
  assign queue_push     = walk_exists & ~walk_duplicate & (queue_count != 3'(QUEUE_DEPTH));
  assign walk_stall     = walk_exists & ~walk_duplicate & ~queue_push;
  assign walk_group_end = (7'(walk_m) + 7'd1 >= walk_limit);
  assign next_group     = (walk_group == 3'd5) ? 3'd0 : walk_group + 3'd1;
  assign next_index     = group_common(next_group) ? 7'd0 : remainder[group_level(next_group)];

  assign walk_begin = divide_ready & ~walk_busy & ~walk_done;
  assign walk_step  = ~sf_go & (walk_begin | (walk_busy & ~walk_stall));

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      walk_busy <= 1'b0;
      walk_done <= 1'b0;
    end else if (walk_begin) begin
      walk_busy <= 1'b1;
    end else if (walk_busy && !walk_stall && walk_group_end && walk_group == 3'd5 && walk_size) begin
      walk_busy <= 1'b0;
      walk_done <= 1'b1;
    end
  end

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_step),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_begin) begin
      walk_size   <= 1'b0;
      walk_group  <= 3'd0;
      walk_m      <= 3'd0;
      walk_index  <= remainder[0];
      walk_level  <= group_level(3'd0);
      walk_spread <= spread[0];
      walk_limit  <= group_limit(3'd0);
    end else begin
      if (walk_group_end) begin
        walk_group  <= next_group;
        walk_m      <= 3'd0;
        walk_index  <= next_index;
        walk_level  <= group_level(next_group);
        walk_spread <= spread[group_level(next_group)];
        walk_limit  <= group_limit(next_group);
        if (walk_group == 3'd5) begin
          walk_size <= 1'b1;
        end
      end else begin
        walk_m     <= walk_m + 3'd1;
        walk_index <= group_common(walk_group) ? 7'(walk_m) + 7'd1
                    : ((walk_index + 7'd1 == walk_spread) ? 7'd0 : walk_index + 7'd1);
      end
    end
  end

  // CANDIDATE QUEUE
  logic [QUEUE_DEPTH-1:0][10:0] queue_entry;  // first CCE, level, size, space
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [10:0]                  head_entry;
  logic [10:0]                  next_entry;
  logic [1:0]                   queue_pop;
  logic                         queue_clk;

  assign head_entry = queue_entry[queue_head];
  assign next_entry = queue_entry[queue_head + 2'd1];

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + queue_pop;
      queue_tail  <= queue_tail + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_entry[queue_tail] <= {walk_index << walk_level, walk_level, walk_size, walk_space};
  end

  // CANDIDATE TABLE
  // Rounds go to the pair and the third engine in turn, the pair first, and are issued in table
  // order. A round is issued once the walk has shown whether a candidate follows it, so that
  // the pair and the last flag are known, and once its unit's dematchers are empty. Both
  // dematchers of the pair must be empty, because the pair starts its decodes together.
  logic                 table_third;       // the next round of the table is the third engine's
  logic                 round_pending;
  logic [1:0]           round_mask;
  logic [1:0][11:0]     round_tag;
  logic                 round_pending_third;
  logic [11:0]          round_tag_third;
  logic                 issue;
  logic                 issue_pair;
  logic                 issue_third;
  logic                 launch;
  logic                 launch_third;
  logic                 issue_clk;
  logic                 issue_third_clk;
  logic                 launch_clk;
  logic                 launch_third_clk;

  assign issue       = fe_seen & ~table_third & ~round_pending & fill_empty[0] & fill_empty[1]
                     & ~fill_start[0] & ~fill_start[1]
                     & ((queue_count >= 3'd3) | (walk_done & (queue_count != 3'd0)));
  assign issue_pair  = (queue_count >= 3'd2) & (next_entry[1] == head_entry[1]);
  assign issue_third = fe_seen & table_third & ~round_pending_third & fill_empty[2] & ~fill_start[2]
                     & ((queue_count >= 3'd2) | (walk_done & (queue_count != 3'd0)));
  assign queue_pop   = issue ? (issue_pair ? 2'd2 : 2'd1) : 2'(issue_third);

  // SEQUENCERS
  // Each unit launches its round once its dematchers are full and its engines idle.
  assign launch       = round_pending & (&(fill_full[1:0] | ~round_mask)) & engine_idle[0] & engine_idle[1]
                      & ~(|decode_start[1:0]);
  assign launch_third = round_pending_third & fill_full[2] & engine_idle[2] & ~decode_start[2];

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      table_third         <= 1'b0;
      fill_start          <= '0;
      round_pending       <= 1'b0;
      round_pending_third <= 1'b0;
      decode_start        <= '0;
    end else begin
      fill_start   <= '0;
      decode_start <= '0;
      if (issue || issue_third) begin
        table_third <= ~table_third;
      end

      if (issue) begin
        fill_start[1:0] <= issue_pair ? 2'b11 : 2'b01;
        round_pending   <= 1'b1;
      end else if (launch) begin
        decode_start[1:0] <= round_mask;
        round_pending     <= 1'b0;
      end

      if (issue_third) begin
        fill_start[2]       <= 1'b1;
        round_pending_third <= 1'b1;
      end else if (launch_third) begin
        decode_start[2]     <= 1'b1;
        round_pending_third <= 1'b0;
      end
    end
  end

  // PAIR ROUND
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    fill_cce[0]   <= head_entry[10:4];
    fill_level[0] <= head_entry[3:2];
    fill_cce[1]   <= next_entry[10:4];
    fill_level[1] <= next_entry[3:2];
    fill_k        <= (head_entry[1] ? cfg_size_b : cfg_size_a) + 7'd16;
    round_mask    <= issue_pair ? 2'b11 : 2'b01;
    round_tag[0]  <= {head_entry, walk_done & (queue_count == 3'd1)};
    round_tag[1]  <= {next_entry, walk_done & (queue_count == 3'd2)};
  end

  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    decode_k   <= fill_k;
    decode_tag <= round_tag;
  end

  // THIRD ENGINE ROUND
  clock_gate u_issue_third_gate (
    .clk         (clk),
    .enable      (issue_third),
    .test_enable (scan_en),
    .gclk        (issue_third_clk)
  );

  always_ff @(posedge issue_third_clk) begin
    fill_cce_third   <= head_entry[10:4];
    fill_level_third <= head_entry[3:2];
    fill_k_third     <= (head_entry[1] ? cfg_size_b : cfg_size_a) + 7'd16;
    round_tag_third  <= {head_entry, walk_done & (queue_count == 3'd1)};
  end

  clock_gate u_launch_third_gate (
    .clk         (clk),
    .enable      (launch_third),
    .test_enable (scan_en),
    .gclk        (launch_third_clk)
  );

  always_ff @(posedge launch_third_clk) begin
    decode_k_third   <= fill_k_third;
    decode_tag_third <= round_tag_third;
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      dec_busy <= 1'b0;
    end else begin
      dec_busy <= fe_seen & (n_cce != 7'd0)
                & ~(walk_done & (queue_count == 3'd0) & ~round_pending & ~round_pending_third
                    & ~(|decode_start) & (&engine_idle) & (&fill_empty));
    end
  end

  // LLR STORE PORT
  // The dematchers take turns, one cycle each, in a fixed order from reset, whether or not the
  // owner of a turn reads. Each needs a word every four cycles and is offered one every third.
  logic [1:0] port_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_turn <= '0;
    end else begin
      port_turn <= (port_turn == 2'd2) ? 2'd0 : port_turn + 2'd1;
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      llr_grant[engine] = (port_turn == 2'(engine));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      dec_llr_ce <= 1'b0;
    end else begin
      dec_llr_ce <= |(llr_request & llr_grant);
    end
  end

  always_ff @(posedge clk) begin
    case (port_turn)
      2'd1:    dec_llr_addr <= llr_address[1];
      2'd2:    dec_llr_addr <= llr_address[2];
      default: dec_llr_addr <= llr_address[0];
    endcase
  end

  // TABLE CHECKS
  // One round is issued at a time, from the candidates the queue holds
  assert property (@(posedge clk) disable iff (!rst_n)
    ~(issue & issue_third) & (3'(queue_pop) <= queue_count));

  // The pair starts engine 1 only together with engine 0
  assert property (@(posedge clk) disable iff (!rst_n)
    fill_start[1] |-> fill_start[0]);

  assert property (@(posedge clk) disable iff (!rst_n)
    decode_start[1] |-> decode_start[0]);

  // A unit launches only what its dematchers hold
  assert property (@(posedge clk) disable iff (!rst_n)
    launch |-> fill_full[0]);

  assert property (@(posedge clk) disable iff (!rst_n)
    launch_third |-> fill_full[2]);

endmodule
