// REG path of the design and of the mutant, each with a model of its LLR store.
module path_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,
  input  logic [8:0]   cfg_cell_id,
  input  logic [2:0]   cfg_bw,
  input  logic [1:0]   cfg_ng,
  input  logic [31:0]  pcfich_reg,
  input  logic         cfi_valid,
  input  logic [1:0]   fe_cfi,
  input  logic         reg_valid,
  input  logic [31:0]  reg_llr,
  input  logic [1:0]   reg_symbol,
  input  logic [8:0]   reg_index,
  input  logic         reg_last,
  input  logic         gold_ready,
  input  logic [31:0]  gold_word,
  input  logic         dec_llr_ce,
  input  logic [7:0]   dec_llr_addr,
  input  logic [127:0] other_rdata      // any word but the tracked one, the same in both copies
);

  (* anyconst *) logic [7:0] tracked;   // the one address whose word is kept

  logic         deint_done   [2];
  logic         fe_done      [2];
  logic [9:0]   fe_m_quad    [2];
  logic         fe_llr_ce    [2];
  logic         fe_llr_we    [2];
  logic [7:0]   fe_llr_addr  [2];
  logic [127:0] fe_llr_wdata [2];
  logic [127:0] llr_rdata    [2];
  logic [127:0] kept_word    [2];
  logic         decoder_owns [2];
  logic         desc_llr_ce  [2];
  logic         desc_llr_we  [2];
  logic [7:0]   desc_llr_addr [2];
  logic [127:0] desc_llr_wdata [2];

  // COPY 0: DESIGN, COPY 1: MUTANT
  reg_deinterleaver u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .sf_go (sf_go),
    .cfg_cell_id (cfg_cell_id), .cfg_bw (cfg_bw), .cfg_ng (cfg_ng),
    .pcfich_reg (pcfich_reg), .cfi_valid (cfi_valid), .fe_cfi (fe_cfi), .deint_ready (),
    .reg_valid (reg_valid), .reg_llr (reg_llr), .reg_symbol (reg_symbol), .reg_index (reg_index),
    .reg_last (reg_last), .deint_done (deint_done[0]),
    .desc_llr_ce (desc_llr_ce[0]), .desc_llr_we (desc_llr_we[0]), .desc_llr_addr (desc_llr_addr[0]),
    .desc_llr_wdata (desc_llr_wdata[0]),
    .fe_llr_ce (fe_llr_ce[0]), .fe_llr_we (fe_llr_we[0]), .fe_llr_addr (fe_llr_addr[0]),
    .fe_llr_wdata (fe_llr_wdata[0]), .llr_rdata (llr_rdata[0]),
    .fe_m_quad (fe_m_quad[0]), .fe_n_cce ()
  );

  reg_deinterleaver_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .sf_go (sf_go),
    .cfg_cell_id (cfg_cell_id), .cfg_bw (cfg_bw), .cfg_ng (cfg_ng),
    .pcfich_reg (pcfich_reg), .cfi_valid (cfi_valid), .fe_cfi (fe_cfi), .deint_ready (),
    .reg_valid (reg_valid), .reg_llr (reg_llr), .reg_symbol (reg_symbol), .reg_index (reg_index),
    .reg_last (reg_last), .deint_done (deint_done[1]),
    .desc_llr_ce (desc_llr_ce[1]), .desc_llr_we (desc_llr_we[1]), .desc_llr_addr (desc_llr_addr[1]),
    .desc_llr_wdata (desc_llr_wdata[1]),
    .fe_llr_ce (fe_llr_ce[1]), .fe_llr_we (fe_llr_we[1]), .fe_llr_addr (fe_llr_addr[1]),
    .fe_llr_wdata (fe_llr_wdata[1]), .llr_rdata (llr_rdata[1]),
    .fe_m_quad (fe_m_quad[1]), .fe_n_cce ()
  );

  for (genvar c = 0; c < 2; c++) begin : g_copy
    llr_descrambler u_descrambler (
      .clk (clk), .rst_n (rst_n), .sf_go (sf_go), .cfi_valid (cfi_valid),
      .deint_done (deint_done[c]), .m_quad (fe_m_quad[c]),
      .gold_start (), .gold_advance (), .gold_ready (gold_ready), .gold_word (gold_word),
      .desc_llr_ce (desc_llr_ce[c]), .desc_llr_we (desc_llr_we[c]), .desc_llr_addr (desc_llr_addr[c]),
      .desc_llr_wdata (desc_llr_wdata[c]), .llr_rdata (llr_rdata[c]),
      .fe_done (fe_done[c]), .fe_busy ()
    );

    // STORE MODEL
    // Ownership and write gating as in the top. A read of the kept word returns it, and a
    // read of any other address returns other_rdata, with the macro's two-edge read timing.
    logic         store_ce;
    logic         store_we;
    logic [7:0]   store_addr;
    logic         read_taken;
    logic [127:0] macro_rdata;

    always_ff @(posedge clk) begin
      if (!rst_n || sf_go) begin
        decoder_owns[c] <= 1'b0;
      end else if (fe_done[c]) begin
        decoder_owns[c] <= 1'b1;
      end
    end

    assign store_ce   = decoder_owns[c] ? dec_llr_ce : fe_llr_ce[c];
    assign store_we   = ~decoder_owns[c] & fe_llr_we[c];
    assign store_addr = decoder_owns[c] ? dec_llr_addr : fe_llr_addr[c];

    always_ff @(posedge clk) begin
      if (store_ce && store_we && store_addr == tracked) begin
        kept_word[c] <= fe_llr_wdata[c];
      end
      if (store_ce && !store_we) begin
        macro_rdata <= (store_addr == tracked) ? kept_word[c] : other_rdata;
      end
      read_taken <= store_ce & ~store_we;
      if (read_taken) begin
        llr_rdata[c] <= macro_rdata;
      end
    end
  end

  // INPUTS OF THE REG PATH
  // REGs come at least eight cycles apart, and none follows the last REG of a subframe.
  logic [3:0] since_reg;
  logic       last_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      last_seen <= 1'b0;
    end else if (reg_valid && reg_last) begin
      last_seen <= 1'b1;
    end
    if (reg_valid) begin
      since_reg <= 4'd0;
    end else if (since_reg != 4'd15) begin
      since_reg <= since_reg + 4'd1;
    end
  end

  // COVERAGE OF THE KEPT WORD
  // Slots of the kept word that a REG write has filled since sf_go. Every slot below M_quad
  // is filled before deint_done, which the coverage run shows for every configuration.
  logic [3:0] filled;
  logic       first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (sf_go) begin
      filled <= 4'd0;
    end else if (u_design.rmw_write && u_design.rmw_word == tracked) begin
      filled[u_design.rmw_slot] <= 1'b1;
    end
  end

  logic kept_below_m_quad;
  logic [3:0] slot_below_m_quad;

  always_comb begin
    kept_below_m_quad = {tracked, 2'b00} < fe_m_quad[0];
    for (int s = 0; s < 4; s++) begin
      slot_below_m_quad[s] = {tracked, 2'(s)} < fe_m_quad[0];
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (reg_valid) begin
      assume (since_reg >= 4'd7 && !last_seen);
    end
    if (deint_done[0]) begin
      assume ((slot_below_m_quad & ~filled) == 4'd0);
    end
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
  end

  // PROPERTY
  // While the decoder owns the store, the words that it can read are the same in both.
  always_comb begin
    if (!first_cycle && rst_n) begin
      if (decoder_owns[0] && kept_below_m_quad) begin
        assert (kept_word[0] == kept_word[1]);
      end
      assert (decoder_owns[0] == decoder_owns[1]);
      assert (fe_done[0] == fe_done[1]);
    end
  end

endmodule
