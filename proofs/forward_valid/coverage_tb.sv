// Feeds the deinterleaver every configuration's REGs in the combiner's order and checks that each quadruplet below M_quad is written.
module coverage_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sf_go = 1'b0;
  logic [8:0]   cfg_cell_id = '0;
  logic [2:0]   cfg_bw = '0;
  logic [1:0]   cfg_ng = '0;
  logic         cfi_valid = 1'b0;
  logic [1:0]   fe_cfi = 2'd1;
  logic         reg_valid = 1'b0;
  logic [31:0]  reg_llr = '0;
  logic [1:0]   reg_symbol = '0;
  logic [8:0]   reg_index = '0;
  logic         reg_last = 1'b0;
  logic [31:0]  pcfich_reg;
  logic         deint_ready;
  logic         deint_done;
  logic         fe_llr_ce;
  logic         fe_llr_we;
  logic [7:0]   fe_llr_addr;
  logic [127:0] fe_llr_wdata;
  logic [9:0]   fe_m_quad;

  always #1 clk = ~clk;

  // The combiner gives the PCFICH REG indices of the configuration
  sfbc_combiner u_combiner (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .sf_go (sf_go),
    .cfg_cell_id (cfg_cell_id), .cfg_bw (cfg_bw), .cfg_llr_shift (5'd0),
    .symbol_done (4'd0), .est_done (1'b0), .deint_ready (1'b0),
    .gold_start (), .gold_ready (1'b0), .gold_word (32'd0),
    .comb_rd_en (), .comb_rd_odd (), .comb_rd_addr (), .buf_rdata (384'd0),
    .comb_pt_ce (), .comb_pt_addr (), .pt_rdata (128'd0),
    .pcfich_reg (pcfich_reg), .cfi_valid (), .fe_cfi (),
    .reg_valid (), .reg_llr (), .reg_symbol (), .reg_index (), .reg_last ()
  );

  reg_deinterleaver u_deinterleaver (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .sf_go (sf_go),
    .cfg_cell_id (cfg_cell_id), .cfg_bw (cfg_bw), .cfg_ng (cfg_ng),
    .pcfich_reg (pcfich_reg), .cfi_valid (cfi_valid), .fe_cfi (fe_cfi), .deint_ready (deint_ready),
    .reg_valid (reg_valid), .reg_llr (reg_llr), .reg_symbol (reg_symbol), .reg_index (reg_index),
    .reg_last (reg_last), .deint_done (deint_done),
    .desc_llr_ce (1'b0), .desc_llr_we (1'b0), .desc_llr_addr (8'd0), .desc_llr_wdata (128'd0),
    .fe_llr_ce (fe_llr_ce), .fe_llr_we (fe_llr_we), .fe_llr_addr (fe_llr_addr),
    .fe_llr_wdata (fe_llr_wdata), .llr_rdata (128'd0),
    .fe_m_quad (fe_m_quad), .fe_n_cce ()
  );

  // WRITTEN QUADRUPLETS
  logic [1023:0] written;
  int            beyond;

  always @(posedge clk) begin
    if (sf_go) begin
      written <= '0;
      beyond  <= 0;
    end else if (u_deinterleaver.rmw_write) begin
      written[{u_deinterleaver.rmw_word, u_deinterleaver.rmw_slot}] <= 1'b1;
      if ({u_deinterleaver.rmw_word, u_deinterleaver.rmw_slot} >= fe_m_quad) begin
        beyond <= beyond + 1;
      end
    end
  end

  // CONFIGURATIONS
  int bw_first = 0;
  int bw_last = 7;
  int cell_last = 511;
  int skip = -1;
  int failures = 0;
  int subframes = 0;
  int regs_fed = 0;

  task automatic run_subframe(input int bw, input int ng, input int cfi, input int cell_id);
    int symbols;
    int symbol0_regs;
    int count;
    int missing;

    cfg_bw      = 3'(bw);
    cfg_ng      = 2'(ng);
    cfg_cell_id = 9'(cell_id);
    @(negedge clk) sf_go = 1'b1;
    @(negedge clk) sf_go = 1'b0;
    cfi_valid = 1'b0;

    while (u_deinterleaver.state != 3'd3) @(negedge clk);
    repeat ($urandom_range(3)) @(negedge clk);
    fe_cfi    = 2'(cfi);
    cfi_valid = 1'b1;
    while (!deint_ready) @(negedge clk);

    case (bw)
      0: symbol0_regs = 12;
      1: symbol0_regs = 30;
      2: symbol0_regs = 50;
      3: symbol0_regs = 100;
      4: symbol0_regs = 150;
      default: symbol0_regs = 200;
    endcase
    symbols = (bw == 0) ? cfi + 1 : cfi;
    count = 0;
    for (int l = 0; l < symbols; l++) begin
      int regs;
      regs = (l == 0) ? symbol0_regs : symbol0_regs + symbol0_regs / 2;
      for (int g = 0; g < regs; g++) begin
        if (count != skip) begin
          reg_valid  = 1'b1;
          reg_llr    = $urandom;
          reg_symbol = 2'(l);
          reg_index  = 9'(g);
          reg_last   = (l == symbols - 1) && (g == regs - 1);
          @(negedge clk) reg_valid = 1'b0;
          repeat (7 + $urandom_range(2)) @(negedge clk);
        end
        count++;
      end
    end
    regs_fed += count;

    while (!deint_done) @(negedge clk);
    missing = 0;
    for (int q = 0; q < int'(fe_m_quad); q++) begin
      if (!written[q]) missing++;
    end
    subframes++;
    if (missing != 0 || beyond != 0) begin
      failures++;
      if (failures <= 20) begin
        $display("bw %0d ng %0d cfi %0d cell ID %0d: M_quad %0d, %0d quadruplets not written, %0d written at or above M_quad",
                 bw, ng, cfi, cell_id, fe_m_quad, missing, beyond);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("bw_first=%d", bw_first));
    void'($value$plusargs("bw_last=%d", bw_last));
    void'($value$plusargs("cell_last=%d", cell_last));
    void'($value$plusargs("skip=%d", skip));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int bw = bw_first; bw <= bw_last; bw++) begin
      for (int ng = 0; ng < 4; ng++) begin
        for (int cfi = 1; cfi <= 3; cfi++) begin
          for (int cell_id = 0; cell_id <= cell_last; cell_id++) begin
            run_subframe(bw, ng, cfi, cell_id);
          end
        end
      end
    end
    $display("%0d subframes, %0d REGs, bandwidth codes %0d to %0d, cell IDs 0 to %0d, %0d failed",
             subframes, regs_fed, bw_first, bw_last, cell_last, failures);
    if (failures == 0 && subframes != 0) begin
      $display("PASS coverage of every quadruplet below M_quad");
    end else begin
      $display("FAIL coverage of every quadruplet below M_quad");
    end
    $finish;
  end

endmodule
