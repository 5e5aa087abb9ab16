// Single-port 256 x 64 SRAM with a capture register on the read data.
module sram_256x64 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  logic [63:0]    macro_rdata;
  logic           read_taken;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    read_taken <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_rdata;
    end
  end

endmodule
