// PDCCH blind decoder and micro-sleep controller, speed grade for 1105.92 MHz.
module pdcch_fast_top #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fft_valid,
  input  logic [127:0] fft_data,
  input  logic [3:0]   fft_symbol,
  input  logic [9:0]   fft_word,

  input  logic         sf_start,
  input  logic [3:0]   sf_number,

  output logic         sleep_req,

  output logic         dci_valid,
  output logic [79:0]  dci_data,
  input  logic         dci_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // CONFIGURATION CHECK
  // Only the two-engine lockstep pair is built: the survivor word, the scheduler's round masks
  // and the verdict's result ports assume it.
  if (NUM_ENGINES != 2) begin : g_engine_count_check
    $fatal(1, "pdcch_fast_top: NUM_ENGINES must be 2, got %0d", NUM_ENGINES);
  end

  // RESETS
  logic rst_n_sync;
  logic ring_rst_n_sync;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_sync)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n_sync)
  );

  // CONFIGURATION RING AND CROSSING
  logic [49:0] shadow_set;
  logic [49:0] active_set;
  logic        apply_start;
  logic        reapply_start;
  logic        apply_idle;
  logic        configured_ring;
  logic        activate;
  logic        pending_valid;
  logic        active_valid;

  config_ring u_config_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n_sync),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .shadow         (shadow_set),
    .apply_start    (apply_start),
    .reapply_start  (reapply_start),
    .apply_idle     (apply_idle),
    .configured     (configured_ring)
  );

  config_sync #(
    .WIDTH (50)
  ) u_config_sync (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .shadow          (shadow_set),
    .apply_start     (apply_start),
    .reapply_start   (reapply_start),
    .apply_idle      (apply_idle),
    .configured_ring (configured_ring),
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .activate        (activate),
    .pending_valid   (pending_valid),
    .active_valid    (active_valid),
    .active          (active_set)
  );

  // ACTIVE CONFIGURATION
  logic [8:0]  cfg_cell_id;
  logic [2:0]  cfg_bw;
  logic [1:0]  cfg_ng;
  logic [15:0] cfg_rnti;
  logic [6:0]  cfg_size_a;
  logic [6:0]  cfg_size_b;
  logic [4:0]  cfg_llr_shift;
  logic        cfg_sleep_enable;

  assign {cfg_sleep_enable, cfg_cell_id, cfg_bw, cfg_ng, cfg_rnti, cfg_size_a, cfg_size_b, cfg_llr_shift} = active_set;

  // SUBFRAME CONTROL
  logic       sf_go;
  logic [3:0] sf_num;
  logic       sf_open;
  logic       verdict_done;

  subframe_control u_subframe_control (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .sf_start      (sf_start),
    .sf_number     (sf_number),
    .pending_valid (pending_valid),
    .active_valid  (active_valid),
    .activate      (activate),
    .verdict_done  (verdict_done),
    .sf_go         (sf_go),
    .sf_num        (sf_num),
    .sf_open       (sf_open)
  );

  // FRONT END GROUP SIGNALS
  logic         fe_done;
  logic [6:0]   fe_n_cce;
  logic [9:0]   fe_m_quad;
  logic [1:0]   fe_cfi;
  logic         fe_busy;

  logic         fe_llr_ce;
  logic         fe_llr_we;
  logic [7:0]   fe_llr_addr;
  logic [127:0] fe_llr_wdata;

  logic         pt_ce;
  logic         pt_we;
  logic [7:0]   pt_addr;
  logic [127:0] pt_wdata;
  logic [127:0] pt_rdata;

  // DECODER GROUP SIGNALS
  logic         dec_llr_ce;
  logic [7:0]   dec_llr_addr;
  logic         dec_busy;

  logic         survivor_ce;
  logic         survivor_we;
  logic [7:0]   survivor_addr;
  logic [127:0] survivor_wdata;
  logic [127:0] survivor_rdata;

  logic         dec_sleep_req;
  logic         dec_dci_valid;
  logic [79:0]  dec_dci_data;

  // PILOT TABLE
  sram_256x128 u_pilot_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pt_ce),
    .we      (pt_we),
    .addr    (pt_addr),
    .wdata   (pt_wdata),
    .rdata   (pt_rdata)
  );

  // LLR STORE
  // The front end owns the store from sf_go until fe_done, the decoder from fe_done until
  // the next sf_go. The decoder only reads.
  logic         llr_decoder_owns;
  logic         llr_ce;
  logic         llr_we;
  logic [7:0]   llr_addr;
  logic [127:0] llr_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      llr_decoder_owns <= 1'b0;
    end else if (sf_go) begin
      llr_decoder_owns <= 1'b0;
    end else if (fe_done) begin
      llr_decoder_owns <= 1'b1;
    end
  end

  assign llr_ce   = llr_decoder_owns ? dec_llr_ce : fe_llr_ce;
  assign llr_we   = ~llr_decoder_owns & fe_llr_we;
  assign llr_addr = llr_decoder_owns ? dec_llr_addr : fe_llr_addr;

  sram_256x128 u_llr_store (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (llr_ce),
    .we      (llr_we),
    .addr    (llr_addr),
    .wdata   (fe_llr_wdata),
    .rdata   (llr_rdata)
  );

  // SURVIVOR MEMORY
  sram_256x128 u_survivor (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (survivor_ce),
    .we      (survivor_we),
    .addr    (survivor_addr),
    .wdata   (survivor_wdata),
    .rdata   (survivor_rdata)
  );

  // FRONT END
  logic [3:0]   symbol_done;
  logic         est_rd_en;
  logic [7:0]   est_rd_addr;
  logic [2:0]   comb_rd_en;
  logic         comb_rd_odd;
  logic [7:0]   comb_rd_addr;
  logic [383:0] buf_rdata;
  logic         comb_pt_ce;
  logic [7:0]   comb_pt_addr;
  logic         est_done;
  logic         gold_ready;
  logic [31:0]  gold_word;
  logic         crs_gold_start;
  logic         crs_gold_advance;
  logic         pcfich_gold_start;
  logic         pdcch_gold_start;
  logic         pdcch_gold_advance;
  logic [31:0]  pcfich_reg;
  logic         cfi_valid;
  logic         deint_ready;
  logic         deint_done;
  logic         reg_valid;
  logic [31:0]  reg_llr;
  logic [1:0]   reg_symbol;
  logic [8:0]   reg_index;
  logic         reg_last;
  logic         desc_llr_ce;
  logic         desc_llr_we;
  logic [7:0]   desc_llr_addr;
  logic [127:0] desc_llr_wdata;

  symbol_buffer u_symbol_buffer (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .sf_go        (sf_go),
    .sf_open      (sf_open),
    .cfg_bw       (cfg_bw),
    .fft_valid    (fft_valid),
    .fft_data     (fft_data),
    .fft_symbol   (fft_symbol),
    .fft_word     (fft_word),
    .symbol_done  (symbol_done),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .comb_rd_en   (comb_rd_en),
    .comb_rd_odd  (comb_rd_odd),
    .comb_rd_addr (comb_rd_addr),
    .buf_rdata    (buf_rdata)
  );

  gold_sequence u_gold_sequence (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .sf_go         (sf_go),
    .sf_num        (sf_num),
    .cfg_cell_id   (cfg_cell_id),
    .cfg_bw        (cfg_bw),
    .crs_start     (crs_gold_start),
    .crs_advance   (crs_gold_advance),
    .pcfich_start  (pcfich_gold_start),
    .pdcch_start   (pdcch_gold_start),
    .pdcch_advance (pdcch_gold_advance),
    .gold_ready    (gold_ready),
    .gold_word     (gold_word)
  );

  crs_estimator u_crs_estimator (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .sf_go        (sf_go),
    .cfg_cell_id  (cfg_cell_id),
    .cfg_bw       (cfg_bw),
    .symbol0_done (symbol_done[0]),
    .gold_start   (crs_gold_start),
    .gold_advance (crs_gold_advance),
    .gold_ready   (gold_ready),
    .gold_word    (gold_word),
    .est_rd_en    (est_rd_en),
    .est_rd_addr  (est_rd_addr),
    .buf_rdata    (buf_rdata),
    .comb_pt_ce   (comb_pt_ce),
    .comb_pt_addr (comb_pt_addr),
    .pt_ce        (pt_ce),
    .pt_we        (pt_we),
    .pt_addr      (pt_addr),
    .pt_wdata     (pt_wdata),
    .est_done     (est_done)
  );

  sfbc_combiner u_sfbc_combiner (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .sf_go         (sf_go),
    .cfg_cell_id   (cfg_cell_id),
    .cfg_bw        (cfg_bw),
    .cfg_llr_shift (cfg_llr_shift),
    .symbol_done   (symbol_done),
    .est_done      (est_done),
    .deint_ready   (deint_ready),
    .gold_start    (pcfich_gold_start),
    .gold_ready    (gold_ready),
    .gold_word     (gold_word),
    .comb_rd_en    (comb_rd_en),
    .comb_rd_odd   (comb_rd_odd),
    .comb_rd_addr  (comb_rd_addr),
    .buf_rdata     (buf_rdata),
    .comb_pt_ce    (comb_pt_ce),
    .comb_pt_addr  (comb_pt_addr),
    .pt_rdata      (pt_rdata),
    .pcfich_reg    (pcfich_reg),
    .cfi_valid     (cfi_valid),
    .fe_cfi        (fe_cfi),
    .reg_valid     (reg_valid),
    .reg_llr       (reg_llr),
    .reg_symbol    (reg_symbol),
    .reg_index     (reg_index),
    .reg_last      (reg_last)
  );

  reg_deinterleaver u_reg_deinterleaver (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .sf_go          (sf_go),
    .cfg_cell_id    (cfg_cell_id),
    .cfg_bw         (cfg_bw),
    .cfg_ng         (cfg_ng),
    .pcfich_reg     (pcfich_reg),
    .cfi_valid      (cfi_valid),
    .fe_cfi         (fe_cfi),
    .deint_ready    (deint_ready),
    .reg_valid      (reg_valid),
    .reg_llr        (reg_llr),
    .reg_symbol     (reg_symbol),
    .reg_index      (reg_index),
    .reg_last       (reg_last),
    .deint_done     (deint_done),
    .desc_llr_ce    (desc_llr_ce),
    .desc_llr_we    (desc_llr_we),
    .desc_llr_addr  (desc_llr_addr),
    .desc_llr_wdata (desc_llr_wdata),
    .fe_llr_ce      (fe_llr_ce),
    .fe_llr_we      (fe_llr_we),
    .fe_llr_addr    (fe_llr_addr),
    .fe_llr_wdata   (fe_llr_wdata),
    .llr_rdata      (llr_rdata),
    .fe_m_quad      (fe_m_quad),
    .fe_n_cce       (fe_n_cce)
  );

  llr_descrambler u_llr_descrambler (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .sf_go          (sf_go),
    .cfi_valid      (cfi_valid),
    .deint_done     (deint_done),
    .m_quad         (fe_m_quad),
    .gold_start     (pdcch_gold_start),
    .gold_advance   (pdcch_gold_advance),
    .gold_ready     (gold_ready),
    .gold_word      (gold_word),
    .desc_llr_ce    (desc_llr_ce),
    .desc_llr_we    (desc_llr_we),
    .desc_llr_addr  (desc_llr_addr),
    .desc_llr_wdata (desc_llr_wdata),
    .llr_rdata      (llr_rdata),
    .fe_done        (fe_done),
    .fe_busy        (fe_busy)
  );

  // DECODER
  logic [NUM_ENGINES-1:0]        fill_start;
  logic [NUM_ENGINES-1:0][6:0]   fill_cce;
  logic [NUM_ENGINES-1:0][1:0]   fill_level;
  logic [6:0]                    fill_k;
  logic [NUM_ENGINES-1:0]        fill_empty;
  logic [NUM_ENGINES-1:0]        fill_full;
  logic [NUM_ENGINES-1:0]        llr_request;
  logic [NUM_ENGINES-1:0][7:0]   llr_address;
  logic [NUM_ENGINES-1:0]        llr_grant;
  logic [NUM_ENGINES-1:0]        decode_start;
  logic [6:0]                    decode_k;
  logic [NUM_ENGINES-1:0][11:0]  decode_tag;
  logic [NUM_ENGINES-1:0]        engine_idle;
  logic                          schedule_empty;

  logic [NUM_ENGINES-1:0]        soft_read;
  logic [NUM_ENGINES-1:0][6:0]   soft_index;
  logic [NUM_ENGINES-1:0]        soft_last;
  logic [NUM_ENGINES-1:0]        soft_valid;
  logic [NUM_ENGINES-1:0][4:0]   soft_x0;
  logic [NUM_ENGINES-1:0][4:0]   soft_x1;
  logic [NUM_ENGINES-1:0][4:0]   soft_x2;

  logic [NUM_ENGINES-1:0]        engine_survivor_ce;
  logic [NUM_ENGINES-1:0]        engine_survivor_we;
  logic [NUM_ENGINES-1:0][7:0]   engine_survivor_addr;
  logic [NUM_ENGINES-1:0][63:0]  engine_survivor_wdata;
  logic [NUM_ENGINES-1:0][63:0]  engine_survivor_rdata;

  logic [NUM_ENGINES-1:0]        result_valid;
  logic [NUM_ENGINES-1:0]        result_pass;
  logic [NUM_ENGINES-1:0][63:0]  result_payload;
  logic [NUM_ENGINES-1:0][11:0]  result_tag;
  logic [NUM_ENGINES-1:0]        result_accept;

  candidate_scheduler #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_candidate_scheduler (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .sf_go          (sf_go),
    .sf_num         (sf_num),
    .cfg_rnti       (cfg_rnti),
    .cfg_size_a     (cfg_size_a),
    .cfg_size_b     (cfg_size_b),
    .fe_done        (fe_done),
    .fe_n_cce       (fe_n_cce),
    .fill_start     (fill_start),
    .fill_cce       (fill_cce),
    .fill_level     (fill_level),
    .fill_k         (fill_k),
    .fill_empty     (fill_empty),
    .fill_full      (fill_full),
    .llr_request    (llr_request),
    .llr_address    (llr_address),
    .llr_grant      (llr_grant),
    .dec_llr_ce     (dec_llr_ce),
    .dec_llr_addr   (dec_llr_addr),
    .decode_start   (decode_start),
    .decode_k       (decode_k),
    .decode_tag     (decode_tag),
    .engine_idle    (engine_idle),
    .schedule_empty (schedule_empty),
    .dec_busy       (dec_busy)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    rate_dematcher u_rate_dematcher (
      .clk         (clk),
      .rst_n       (rst_n_sync),
      .scan_en     (scan_en),
      .sf_go       (sf_go),
      .fill_start  (fill_start[e]),
      .fill_cce    (fill_cce[e]),
      .fill_level  (fill_level[e]),
      .fill_k      (fill_k),
      .empty       (fill_empty[e]),
      .full        (fill_full[e]),
      .llr_request (llr_request[e]),
      .llr_address (llr_address[e]),
      .llr_grant   (llr_grant[e]),
      .llr_rdata   (llr_rdata),
      .soft_read   (soft_read[e]),
      .soft_index  (soft_index[e]),
      .soft_last   (soft_last[e]),
      .soft_valid  (soft_valid[e]),
      .soft_x0     (soft_x0[e]),
      .soft_x1     (soft_x1[e]),
      .soft_x2     (soft_x2[e])
    );

    viterbi_engine u_viterbi_engine (
      .clk            (clk),
      .rst_n          (rst_n_sync),
      .scan_en        (scan_en),
      .sf_go          (sf_go),
      .cfg_rnti       (cfg_rnti),
      .start          (decode_start[e]),
      .start_k        (decode_k),
      .start_tag      (decode_tag[e]),
      .idle           (engine_idle[e]),
      .soft_read      (soft_read[e]),
      .soft_index     (soft_index[e]),
      .soft_last      (soft_last[e]),
      .soft_valid     (soft_valid[e]),
      .soft_x0        (soft_x0[e]),
      .soft_x1        (soft_x1[e]),
      .soft_x2        (soft_x2[e]),
      .survivor_ce    (engine_survivor_ce[e]),
      .survivor_we    (engine_survivor_we[e]),
      .survivor_addr  (engine_survivor_addr[e]),
      .survivor_wdata (engine_survivor_wdata[e]),
      .survivor_rdata (engine_survivor_rdata[e]),
      .result_valid   (result_valid[e]),
      .result_pass    (result_pass[e]),
      .result_payload (result_payload[e]),
      .result_tag     (result_tag[e]),
      .result_accept  (result_accept[e])
    );
  end

  verdict #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_verdict (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .sf_go          (sf_go),
    .sf_num         (sf_num),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .result_payload (result_payload),
    .result_tag     (result_tag),
    .result_accept  (result_accept),
    .schedule_empty (schedule_empty),
    .sleep_enable   (cfg_sleep_enable),
    .sleep_req      (dec_sleep_req),
    .dci_valid      (dec_dci_valid),
    .dci_data       (dec_dci_data),
    .dci_ready      (dci_ready),
    .verdict_done   (verdict_done)
  );

  // The lockstep pair shares one survivor word: engine 0 drives the port, each engine
  // writes and reads its own half.
  assign survivor_ce    = engine_survivor_ce[0];
  assign survivor_we    = engine_survivor_we[0];
  assign survivor_addr  = engine_survivor_addr[0];
  assign survivor_wdata = {engine_survivor_wdata[1], engine_survivor_wdata[0]};

  assign engine_survivor_rdata[0] = survivor_rdata[63:0];
  assign engine_survivor_rdata[1] = survivor_rdata[127:64];

  // OUTPUTS
  assign sleep_req = dec_sleep_req;
  assign dci_valid = dec_dci_valid;
  assign dci_data  = dec_dci_data;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
