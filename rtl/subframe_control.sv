// Subframe start acceptance and the open-subframe window.
module subframe_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sf_start,
  input  logic [3:0] sf_number,

  input  logic       pending_valid,
  input  logic       active_valid,
  output logic       activate,

  input  logic       verdict_done,
  output logic       sf_go,
  output logic [3:0] sf_num,
  output logic       sf_open
);

  // PORT REGISTERS
  logic       sf_start_port;
  logic [3:0] sf_number_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_start_port <= 1'b0;
    end else begin
      sf_start_port <= sf_start;
    end
  end

  always_ff @(posedge clk) begin
    sf_number_port <= sf_number;
  end

  // ACCEPTANCE
  assign activate = sf_start_port & (pending_valid | active_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sf_go   <= 1'b0;
      sf_num  <= 4'd0;
      sf_open <= 1'b0;
    end else begin
      sf_go <= activate;

      if (activate) begin
        sf_num <= sf_number_port;
      end

      // A new subframe wins over the verdict of the one it abandons
      if (activate) begin
        sf_open <= 1'b1;
      end else if (verdict_done) begin
        sf_open <= 1'b0;
      end
    end
  end

endmodule
