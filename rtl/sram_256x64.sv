// Single-port 256 x 64 SRAM with a capture register on the read data.
module sram_256x64 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  logic [63:0]    macro_rdata;
  logic           read_taken;
  logic           macro_clk;
  logic           capture_clk;

  // CLOCK GATES
  // The macro sees a clock edge only for an access, and the capture register only after a read.
  // Both gates are open during scan shift.
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // CAPTURE REGISTER
  always_ff @(posedge clk) begin
    read_taken <= ce & ~we;
  end

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

endmodule
