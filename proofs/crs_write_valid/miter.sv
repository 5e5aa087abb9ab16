// The pilot estimator as designed and as mutated, behind the reset synchronizer that the top puts in front of it.
module crs_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,
  input  logic [8:0]   cfg_cell_id,
  input  logic [2:0]   cfg_bw,
  input  logic         symbol0_done,
  input  logic         gold_ready,
  input  logic [31:0]  gold_word,
  input  logic [383:0] buf_rdata,
  input  logic         comb_pt_ce,
  input  logic [7:0]   comb_pt_addr,
  output logic         trigger
);

  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n_sync)
  );

  // COPIES
  logic         gold_start     [2];
  logic         gold_advance   [2];
  logic         est_rd_en      [2];
  logic [7:0]   est_rd_addr    [2];
  logic         pt_ce          [2];
  logic         pt_we          [2];
  logic [7:0]   pt_addr        [2];
  logic [127:0] pt_wdata       [2];
  logic         est_done       [2];

  crs_estimator u_design (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .sf_go        (sf_go),
    .cfg_cell_id  (cfg_cell_id),
    .cfg_bw       (cfg_bw),
    .symbol0_done (symbol0_done),
    .gold_start   (gold_start[0]),
    .gold_advance (gold_advance[0]),
    .gold_ready   (gold_ready),
    .gold_word    (gold_word),
    .est_rd_en    (est_rd_en[0]),
    .est_rd_addr  (est_rd_addr[0]),
    .buf_rdata    (buf_rdata),
    .comb_pt_ce   (comb_pt_ce),
    .comb_pt_addr (comb_pt_addr),
    .pt_ce        (pt_ce[0]),
    .pt_we        (pt_we[0]),
    .pt_addr      (pt_addr[0]),
    .pt_wdata     (pt_wdata[0]),
    .est_done     (est_done[0])
  );

  crs_estimator_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .sf_go        (sf_go),
    .cfg_cell_id  (cfg_cell_id),
    .cfg_bw       (cfg_bw),
    .symbol0_done (symbol0_done),
    .gold_start   (gold_start[1]),
    .gold_advance (gold_advance[1]),
    .gold_ready   (gold_ready),
    .gold_word    (gold_word),
    .est_rd_en    (est_rd_en[1]),
    .est_rd_addr  (est_rd_addr[1]),
    .buf_rdata    (buf_rdata),
    .comb_pt_ce   (comb_pt_ce),
    .comb_pt_addr (comb_pt_addr),
    .pt_ce        (pt_ce[1]),
    .pt_we        (pt_we[1]),
    .pt_addr      (pt_addr[1]),
    .pt_wdata     (pt_wdata[1]),
    .est_done     (est_done[1])
  );

  // COMPARE
  // The pilot table is a RAM, so its address counts only with an access and its write data
  // only with a write.
  assign trigger = gold_start[0] != gold_start[1] || gold_advance[0] != gold_advance[1]
                || est_rd_en[0] != est_rd_en[1] || est_rd_addr[0] != est_rd_addr[1]
                || pt_ce[0] != pt_ce[1] || pt_we[0] != pt_we[1]
                || (pt_ce[0] && pt_addr[0] != pt_addr[1]) || (pt_we[0] && pt_wdata[0] != pt_wdata[1])
                || est_done[0] != est_done[1];

endmodule
