// Grant hold, DCI queue and output register, and the sleep request.
module verdict #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sf_go,
  input  logic [3:0]                    sf_num,

  input  logic [NUM_ENGINES-1:0]        result_valid,
  input  logic [NUM_ENGINES-1:0]        result_pass,
  input  logic [NUM_ENGINES-1:0][63:0]  result_payload,
  input  logic [NUM_ENGINES-1:0][11:0]  result_tag,
  output logic [NUM_ENGINES-1:0]        result_accept,
  input  logic                          schedule_empty,

  input  logic                          sleep_enable,
  output logic                          sleep_req,
  output logic                          dci_valid,
  output logic [79:0]                   dci_data,
  input  logic                          dci_ready,
  output logic                          verdict_done
);

  localparam int DEPTH       = NUM_ENGINES + 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int ENGINE_BITS = $clog2(NUM_ENGINES);

  logic [3:0] sf_value;

  always_ff @(posedge clk) begin
    if (sf_go) begin
      sf_value <= sf_num;
    end
  end

  // RESULT IN SCHEDULE ORDER
  // The engines of a round finish together and engine e holds the earlier candidate, so the
  // lowest valid engine is always next.
  logic                   taken_valid;
  logic                   taken_pass;
  logic                   taken_last;
  logic [78:0]            taken_word;      // DCI word without the last flag
  logic [ENGINE_BITS-1:0] taken_engine;

  always_comb begin
    taken_valid  = 1'b0;
    taken_engine = '0;
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--) begin
      if (result_valid[engine]) begin
        taken_valid  = 1'b1;
        taken_engine = ENGINE_BITS'(engine);
      end
    end
  end

  assign taken_pass = result_pass[taken_engine];
  assign taken_last = result_tag[taken_engine][0];
  assign taken_word = {result_payload[taken_engine], result_tag[taken_engine][11:1], sf_value};

  // GRANT HOLD
  // A passing result replaces the held grant, which is queued, and the last result queues
  // what is held with the last flag. So one result queues at most two words.
  logic                   held_valid;
  logic                   held_release;    // held grant of an abandoned subframe
  logic [78:0]            held_word;
  logic [1:0]             pushes;
  logic                   accept;
  logic                   release_now;
  logic                   push_now;
  logic                   sleep_now;
  logic [79:0]            push_first;
  logic [79:0]            push_second;

  logic [DEPTH-1:0][79:0] queue_word;
  logic [COUNT_BITS-1:0]  queue_count;
  logic [COUNT_BITS-1:0]  queue_free;
  logic [INDEX_BITS-1:0]  queue_head;
  logic [INDEX_BITS-1:0]  queue_tail;
  logic [INDEX_BITS-1:0]  queue_tail_next;
  logic                   held_load;
  logic                   queue_load;
  logic                   held_clk;
  logic                   queue_clk;
  logic                   output_clk;

  always_comb begin
    pushes      = 2'd0;
    push_first  = {held_word, 1'b0};
    push_second = {taken_word, 1'b1};
    if (held_release) begin
      pushes     = 2'd1;
      push_first = {held_word, 1'b1};
    end else if (taken_pass) begin
      if (held_valid) begin
        pushes = taken_last ? 2'd2 : 2'd1;
      end else if (taken_last) begin
        pushes     = 2'd1;
        push_first = {taken_word, 1'b1};
      end
    end else if (taken_last && held_valid) begin
      pushes     = 2'd1;
      push_first = {held_word, 1'b1};
    end
  end

  // An abandoned subframe's held grant leaves with the last flag, ahead of every grant of the
  // next subframe. Until it is queued only failing results are taken, which queue nothing, so
  // the sleep request keeps its bound.
  assign release_now = held_release & (queue_free != '0);
  assign accept      = taken_valid & ~sf_go & (held_release ? ~taken_pass : (COUNT_BITS'(pushes) <= queue_free));
  assign push_now    = release_now | (accept & ~held_release);
  assign sleep_now   = (accept & taken_last & ~taken_pass & ~held_valid) | (schedule_empty & ~sf_go);

  always_comb begin
    result_accept = '0;
    result_accept[taken_engine] = accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      held_release <= 1'b0;
    end else if (sf_go) begin
      held_valid   <= 1'b0;
      held_release <= held_valid | (held_release & ~release_now);
    end else begin
      if (release_now) begin
        held_release <= 1'b0;
      end

      if (accept && taken_pass) begin
        held_valid <= ~taken_last;
      end else if (accept && taken_last) begin
        held_valid <= 1'b0;
      end
    end
  end

  assign held_load = accept & taken_pass;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= taken_word;
  end

  // SLEEP AND DONE
  // The enable only stops the request from rising. A request already high when an apply
  // clears the enable is ended by the sf_go of that subframe start, as before.
  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      sleep_req    <= 1'b0;
      verdict_done <= 1'b0;
    end else begin
      verdict_done <= (accept & taken_last) | schedule_empty;
      if (sleep_now && sleep_enable) begin
        sleep_req <= 1'b1;
      end
    end
  end

  // DCI QUEUE
  // Words already queued and the word on the port survive an sf_go. The next count, head,
  // valid flag and output load are formed for both values of dci_ready from registers and the
  // pushes alone, so the port drives only the select between them. queue_filled is the
  // registered (queue_count != 0).
  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Synthesis would share the two counts' subtractor and move the select ahead of it, so both
  // candidates are kept as wires.
  logic                             queue_filled;
  logic [COUNT_BITS-1:0]            count_pushed;
  logic                             pop_if_held;
  (* keep *) logic [COUNT_BITS-1:0] count_if_ready;
  (* keep *) logic [COUNT_BITS-1:0] count_if_held;
  (* keep *) logic                  filled_if_ready;
  (* keep *) logic                  filled_if_held;
  (* keep *) logic [INDEX_BITS-1:0] head_if_ready;
  (* keep *) logic [INDEX_BITS-1:0] head_if_held;
  logic [79:0]                      head_word;
  logic [79:0]                      data_if_held;

  assign queue_free      = COUNT_BITS'(DEPTH) - queue_count;
  assign queue_tail_next = advance(queue_tail);

  assign count_pushed    = queue_count + COUNT_BITS'(push_now ? pushes : 2'd0);
  assign pop_if_held     = ~dci_valid & queue_filled;
  assign count_if_ready  = count_pushed - COUNT_BITS'(queue_filled);
  assign count_if_held   = count_pushed - COUNT_BITS'(pop_if_held);
  assign filled_if_ready = count_if_ready != '0;
  assign filled_if_held  = count_if_held != '0;
  assign head_if_ready   = queue_filled ? advance(queue_head) : queue_head;
  assign head_if_held    = pop_if_held ? advance(queue_head) : queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= '0;
      queue_filled <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
    end else begin
      // dci_ready selects in the same cycle, so a word taken on an edge is replaced on that
      // edge and is never sent twice.
      queue_count  <= dci_ready ? count_if_ready : count_if_held;
      queue_filled <= dci_ready ? filled_if_ready : filled_if_held;
      queue_head   <= dci_ready ? head_if_ready : head_if_held;
      if (push_now && pushes == 2'd1) begin
        queue_tail <= queue_tail_next;
      end else if (push_now && pushes == 2'd2) begin
        queue_tail <= advance(queue_tail_next);
      end
    end
  end

  assign queue_load = push_now & (pushes != 2'd0);

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_word[queue_tail] <= push_first;
    if (pushes == 2'd2) begin
      queue_word[queue_tail_next] <= push_second;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dci_valid <= 1'b0;
    end else begin
      dci_valid <= dci_ready ? queue_filled : (dci_valid | queue_filled);
    end
  end

  // The gate opens on every cycle with a queued word, so its enable does not wait for
  // dci_ready. A word on the port that is not taken is loaded again.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (queue_filled),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // The head index only ever takes the values 0 to DEPTH - 1, so the bound gives a defined
  // value to an index the counter never reaches.
  assign head_word    = (queue_head <= INDEX_BITS'(DEPTH - 1)) ? queue_word[queue_head] : '0;
  assign data_if_held = dci_valid ? dci_data : head_word;

  always_ff @(posedge output_clk) begin
    dci_data <= dci_ready ? head_word : data_if_held;
  end

  // The filled flag follows the count
  assert property (@(posedge clk) disable iff (!rst_n) queue_filled == (queue_count != '0));

  // SLEEP LATENCY
  // The last result of a subframe without a grant raises sleep_req within four cycles.
  // sleep_req then holds until sf_go, so it must be high in the fourth cycle after the
  // result unless an sf_go came between.
  logic last_failed;
  logic round_passed;
  logic sleep_due;

  always_comb begin
    last_failed  = 1'b0;
    round_passed = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (result_valid[engine]) begin
        round_passed = round_passed | result_pass[engine];
        last_failed  = last_failed | (result_tag[engine][0] & ~result_pass[engine]);
      end
    end
  end

  assign sleep_due = (last_failed & ~round_passed & ~held_valid) | schedule_empty;

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(sleep_due, 4) & $past(sleep_enable, 4) & ~$past(sf_go, 4) & ~$past(sf_go, 3) & ~$past(sf_go, 2)
     & ~$past(sf_go, 1))
    |-> sleep_req);

  // With the enable low the request never rises
  assert property (@(posedge clk) disable iff (!rst_n)
    (~sleep_req & ~sleep_enable) |=> ~sleep_req);

endmodule
