// The cell-ID divider of sfbc_combiner and the PCFICH capture that reads it, as designed and as mutated.
module remainder_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [8:0] cell_id,
  input  logic [2:0] bandwidth
);

  // DIVISOR
  logic [7:0] last_pilot;
  logic [8:0] symbol0_regs;

  always_comb begin
    case (bandwidth)
      3'd0:    last_pilot = 8'd11;
      3'd1:    last_pilot = 8'd29;
      3'd2:    last_pilot = 8'd49;
      3'd3:    last_pilot = 8'd99;
      3'd4:    last_pilot = 8'd149;
      default: last_pilot = 8'd199;
    endcase
  end

  assign symbol0_regs = {1'b0, last_pilot} + 9'd1;

  // DIVIDERS
  logic       done_design;
  logic       done_mutant;
  logic [6:0] remainder_design;
  logic [6:0] remainder_mutant;

  serial_remainder #(
    .DIVISOR_BITS (7)
  ) u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .dividend  ({1'b0, cell_id[8:1]}),
    .divisor   (symbol0_regs[7:1]),
    .done      (done_design),
    .remainder (remainder_design)
  );

  serial_remainder_mutant #(
    .DIVISOR_BITS (7)
  ) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .dividend  ({1'b0, cell_id[8:1]}),
    .divisor   (symbol0_regs[7:1]),
    .done      (done_mutant),
    .remainder (remainder_mutant)
  );

  // CAPTURES
  // The PCFICH REG indices are a function of the captured remainder and the configuration, so
  // the capture of the remainder stands for them.
  logic       capture_clk_design;
  logic       capture_clk_mutant;
  logic [7:0] capture_design;
  logic [7:0] capture_mutant;

  clock_gate u_capture_gate_design (
    .clk         (clk),
    .enable      (done_design),
    .test_enable (scan_en),
    .gclk        (capture_clk_design)
  );

  clock_gate u_capture_gate_mutant (
    .clk         (clk),
    .enable      (done_mutant),
    .test_enable (scan_en),
    .gclk        (capture_clk_mutant)
  );

  always_ff @(posedge capture_clk_design) capture_design <= {remainder_design, cell_id[0]};
  always_ff @(posedge capture_clk_mutant) capture_mutant <= {remainder_mutant, cell_id[0]};

  // PROPERTIES
  // Both copies power up with equal outputs and captures and see reset for two cycles. Their
  // data registers may differ after that, so the invariant ties them only while a division runs.
  logic [1:0] step = 2'd0;

  always @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  always @(*) begin
    if (step == 2'd0) begin
      assume (capture_design == capture_mutant && done_design == done_mutant && remainder_design == remainder_mutant);
    end
    if (step < 2'd2) begin
      assume (!rst_n);
    end
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
  end

  always @(*) begin
    assert (capture_design == capture_mutant);
    assert (done_design == done_mutant);
    if (done_design) begin
      assert (remainder_design == remainder_mutant);
    end
    if (step != 2'd0) begin
      assert (u_design.count == u_mutant.count);
      if (u_design.count != 4'd0 || done_design) begin
        assert (remainder_design == remainder_mutant && u_design.shift == u_mutant.shift
                && u_design.held_divisor == u_mutant.held_divisor);
      end
    end
  end

endmodule
