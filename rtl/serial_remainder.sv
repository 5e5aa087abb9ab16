// Remainder of a 9-bit dividend by restoring division, one quotient bit a cycle.
module serial_remainder #(
  parameter int DIVISOR_BITS   = 10,
  parameter int REMAINDER_BITS = (DIVISOR_BITS < 9) ? DIVISOR_BITS : 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [8:0]                dividend,
  input  logic [DIVISOR_BITS-1:0]   divisor,     // nonzero
  output logic                      done,        // one cycle, remainder valid from here on
  output logic [REMAINDER_BITS-1:0] remainder
);

  logic [3:0]                count;
  logic [8:0]                shift;
  logic [DIVISOR_BITS-1:0]   held_divisor;
  logic [REMAINDER_BITS:0]   trial;

  assign trial = {remainder, shift[8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      done  <= 1'b0;
    end else if (start) begin
      count <= 4'd9;
      done  <= 1'b0;
    end else begin
      count <= (count != 0) ? count - 4'd1 : 4'd0;
      done  <= (count == 4'd1);
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start || count != 0),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      remainder    <= '0;
      shift        <= dividend;
      held_divisor <= divisor;
    end else begin
      if (32'(trial) >= 32'(held_divisor)) begin
        remainder <= REMAINDER_BITS'(32'(trial) - 32'(held_divisor));
      end else begin
        remainder <= trial[REMAINDER_BITS-1:0];
      end
      shift <= {shift[7:0], 1'b0};
    end
  end

endmodule
