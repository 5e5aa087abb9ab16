// Grant hold, DCI queue and output register, and the sleep request.
module verdict #(
  parameter int NUM_ENGINES = 3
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

  if (NUM_ENGINES != 3) begin : g_engine_count_check
    $fatal(1, "verdict: NUM_ENGINES must be 3, got %0d", NUM_ENGINES);
  end

  logic [3:0] sf_value;

  always_ff @(posedge clk) begin
    if (sf_go) begin
      sf_value <= sf_num;
    end
  end

  // RESULT IN TABLE ORDER
  // The turn runs engine 0, engine 1 when the pair round holds two candidates, then engine 2,
  // and again from engine 0. The pair finishes its round in one cycle, so when engine 0 is
  // taken, a valid engine 1 holds the second candidate of the same round. An engine whose turn
  // has not come keeps its result.
  logic                   taken_valid;
  logic                   taken_pass;
  logic                   taken_last;
  logic [11:0]            taken_tag;
  logic [63:0]            taken_payload;
  logic [78:0]            taken_word;      // DCI word without the last flag
  logic [ENGINE_BITS-1:0] taken_engine;    // engine whose turn it is

  always_comb begin
    case (taken_engine)
      2'd1: begin
        taken_valid   = result_valid[1];
        taken_pass    = result_pass[1];
        taken_tag     = result_tag[1];
        taken_payload = result_payload[1];
      end
      2'd2: begin
        taken_valid   = result_valid[2];
        taken_pass    = result_pass[2];
        taken_tag     = result_tag[2];
        taken_payload = result_payload[2];
      end
      default: begin
        taken_valid   = result_valid[0];
        taken_pass    = result_pass[0];
        taken_tag     = result_tag[0];
        taken_payload = result_payload[0];
      end
    endcase
  end

  assign taken_last = taken_tag[0];
  assign taken_word = {taken_payload, taken_tag[11:1], sf_value};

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
  logic                   output_load;
  logic                   queue_pop;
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
    if (!rst_n || sf_go) begin
      taken_engine <= '0;
    end else if (accept) begin
      case (taken_engine)
        2'd0:    taken_engine <= result_valid[1] ? 2'd1 : 2'd2;
        2'd1:    taken_engine <= 2'd2;
        default: taken_engine <= 2'd0;
      endcase
    end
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
  // Words already queued and the word on the port survive an sf_go.
  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign queue_free      = COUNT_BITS'(DEPTH) - queue_count;
  assign queue_tail_next = advance(queue_tail);

  // dci_ready reaches this load enable in the same cycle, so a word taken on an edge is
  // replaced on that edge and is never sent twice.
  assign output_load = ~dci_valid | dci_ready;
  assign queue_pop   = output_load & (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(push_now ? pushes : 2'd0) - COUNT_BITS'(queue_pop);
      if (queue_pop) begin
        queue_head <= advance(queue_head);
      end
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
    end else if (output_load) begin
      dci_valid <= (queue_count != '0);
    end
  end

  // The clock reaches this gate ahead of the flip-flops behind it, so the dci_ready path to
  // its enable has less time than it had to their load enables.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dci_data <= queue_word[queue_head];
  end

  // SLEEP LATENCY
  // The last result of a subframe without a grant raises sleep_req within four cycles of its
  // turn. sleep_req then holds until sf_go, so it must be high in the fourth cycle after the
  // result comes to its turn unless an sf_go came between.
  logic sleep_due;

  assign sleep_due = (taken_valid & taken_last & ~taken_pass & ~held_valid) | schedule_empty;

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(sleep_due, 4) & $past(sleep_enable, 4) & ~$past(sf_go, 4) & ~$past(sf_go, 3) & ~$past(sf_go, 2)
     & ~$past(sf_go, 1))
    |-> sleep_req);

  // With the enable low the request never rises
  assert property (@(posedge clk) disable iff (!rst_n)
    (~sleep_req & ~sleep_enable) |=> ~sleep_req);

  // TABLE ORDER
  // The engines of a pair round show their results in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    (result_valid[1] & ~$past(result_valid[1])) |-> result_valid[0]);

  // Engine 1 waits alone exactly when its turn follows the taken engine 0
  assert property (@(posedge clk) disable iff (!rst_n)
    (taken_engine == 2'd1) == (result_valid[1] & ~result_valid[0]));

  assert property (@(posedge clk) disable iff (!rst_n)
    taken_engine != 2'd3);

  // A result waits for room, so the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    queue_count <= COUNT_BITS'(DEPTH));

endmodule
