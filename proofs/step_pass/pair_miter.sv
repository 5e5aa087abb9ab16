// The lockstep pair with its dematchers and survivor store, once with engine 0 as designed and once mutated.
module pair_miter #(
  parameter bit SCAN_FREE = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en_pin,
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
  input  logic [1:0][127:0] idle_word,
  output logic         trigger
);

  // Functional mode holds the test pin of every clock gate low.
  logic scan_en;

  assign scan_en = SCAN_FREE ? scan_en_pin : 1'b0;

  // LAUNCH
  // As in the scheduler: a round starts both engines, or engine 0 alone, on the edge after
  // both are idle.
  logic [1:0] decode_start;
  logic [1:0] idle [2];

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      decode_start <= '0;
    end else begin
      decode_start <= (launch && idle[0][0] && idle[0][1] && !(|decode_start)) ? {launch_pair, 1'b1} : 2'b00;
    end
  end

  // DEMATCHERS
  // One dematcher per engine serves both copies from the soft requests of the design copy.
  // The trigger compares those requests, so the copies see the same soft values until they part.
  // Only the valid of each soft value is taken from the dematcher, whose valid stages follow
  // soft_read whatever it holds. The values are free inputs shared by both copies, which leaves
  // the soft buffer and its filling out of the miter.
  logic [1:0]      soft_read  [2];
  logic [1:0][6:0] soft_index [2];
  logic [1:0]      soft_last  [2];
  logic [1:0]      soft_valid;
  logic [1:0][4:0] soft_x0;
  logic [1:0][4:0] soft_x1;
  logic [1:0][4:0] soft_x2;

  for (genvar e = 0; e < 2; e++) begin : g_soft
    assign soft_x0[e] = soft_values[e][0];
    assign soft_x1[e] = soft_values[e][1];
    assign soft_x2[e] = soft_values[e][2];
  end

  for (genvar e = 0; e < 2; e++) begin : g_dematcher
    rate_dematcher u_rate_dematcher (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .sf_go       (sf_go),
      .fill_start  (1'b0),
      .fill_cce    (7'd0),
      .fill_level  (2'd0),
      .fill_k      (decode_k),
      .empty       (),
      .full        (),
      .llr_request (),
      .llr_address (),
      .llr_grant   (1'b0),
      .llr_rdata   ('0),
      .soft_read   (soft_read[0][e]),
      .soft_index  (soft_index[0][e]),
      .soft_last   (soft_last[0][e]),
      .soft_valid  (soft_valid[e]),
      .soft_x0     (),
      .soft_x1     (),
      .soft_x2     ()
    );
  end

  // COPIES
  // Copy 1 is the mutant. The proof ties its engine 0 step_pass to 1 after elaboration.
  logic [1:0]       survivor_ce    [2];
  logic [1:0]       survivor_we    [2];
  logic [1:0][7:0]  survivor_addr  [2];
  logic [1:0][63:0] survivor_wdata [2];
  logic [127:0]     survivor_rdata [2];
  logic [1:0]       result_valid   [2];
  logic [1:0]       result_pass    [2];
  logic [1:0][63:0] result_payload [2];
  logic [1:0][11:0] result_tag     [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar e = 0; e < 2; e++) begin : g_engine
      viterbi_engine u_engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sf_go          (sf_go),
        .cfg_rnti       (cfg_rnti),
        .start          (decode_start[e]),
        .start_k        (decode_k),
        .start_tag      (decode_tag[e]),
        .idle           (idle[c][e]),
        .soft_read      (soft_read[c][e]),
        .soft_index     (soft_index[c][e]),
        .soft_last      (soft_last[c][e]),
        .soft_valid     (soft_valid[e]),
        .soft_x0        (soft_x0[e]),
        .soft_x1        (soft_x1[e]),
        .soft_x2        (soft_x2[e]),
        .survivor_ce    (survivor_ce[c][e]),
        .survivor_we    (survivor_we[c][e]),
        .survivor_addr  (survivor_addr[c][e]),
        .survivor_wdata (survivor_wdata[c][e]),
        .survivor_rdata (survivor_rdata[c][64 * e +: 64]),
        .result_valid   (result_valid[c][e]),
        .result_pass    (result_pass[c][e]),
        .result_payload (result_payload[c][e]),
        .result_tag     (result_tag[c][e]),
        .result_accept  (result_accept[e])
      );
    end
  end

  // SURVIVOR STORE
  // Each copy keeps the word at one tracked address, picked freely on the first edge. A read of
  // any other address gives both copies the same free word, which is sound only while the
  // copies agree on every word they read, so the trigger also fires when they read the tracked
  // word with different contents. Engine 0 drives the port, as in the top, and a word reaches
  // rdata on the second edge after the request, through the macro and the capture register.
  logic         begun;
  logic [7:0]   tracked;
  logic [127:0] shadow       [2];
  logic [127:0] macro_rdata  [2];
  logic         read_taken   [2];
  logic         port_read    [2];

  always_ff @(posedge clk) begin
    begun <= 1'b1;
    if (!begun) begin
      tracked <= tracked_pick;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_store
    assign port_read[c] = survivor_ce[c][0] & ~survivor_we[c][0];

    always_ff @(posedge clk) begin
      if (!begun) begin
        shadow[c] <= initial_word;
      end else if (survivor_ce[c][0] && survivor_we[c][0] && survivor_addr[c][0] == tracked) begin
        shadow[c] <= {survivor_wdata[c][1], survivor_wdata[c][0]};
      end
    end

    always_ff @(posedge clk) begin
      if (survivor_ce[c][0]) begin
        macro_rdata[c] <= (survivor_addr[c][0] == tracked) ? shadow[c] : other_word;
      end else if (scan_en) begin
        macro_rdata[c] <= idle_word[c];
      end
      read_taken[c] <= port_read[c];
    end

    always_ff @(posedge clk) begin
      if (read_taken[c] || scan_en) begin
        survivor_rdata[c] <= macro_rdata[c];
      end
    end
  end

  // COMPARE
  // Results count while valid, which is when the verdict takes them. The survivor port counts
  // at reads.
  logic [1:0] engine_differs;

  for (genvar e = 0; e < 2; e++) begin : g_compare
    assign engine_differs[e] = idle[0][e] != idle[1][e] || soft_read[0][e] != soft_read[1][e]
                            || soft_index[0][e] != soft_index[1][e] || soft_last[0][e] != soft_last[1][e]
                            || result_valid[0][e] != result_valid[1][e]
                            || (result_valid[0][e] && (result_pass[0][e] != result_pass[1][e]
                                || result_payload[0][e] != result_payload[1][e]
                                || result_tag[0][e] != result_tag[1][e]));
  end

  assign trigger = (|engine_differs) || port_read[0] != port_read[1]
                || (port_read[0] && survivor_addr[0][0] != survivor_addr[1][0])
                || (port_read[0] && survivor_addr[0][0] == tracked && shadow[0] != shadow[1]);

endmodule
