`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE pdcch_top
`endif

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          sleep_req;
  wire          dci_valid;
  wire  [79:0]  dci_data;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [7:0]   ring_out_data;

  `DUT_MODULE dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (1'b0),
    .fft_data       (128'h0),
    .fft_symbol     (4'h0),
    .fft_word       (10'h0),
    .sf_start       (1'b0),
    .sf_number      (4'h0),
    .sleep_req      (sleep_req),
    .dci_valid      (dci_valid),
    .dci_data       (dci_data),
    .dci_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Both clocks run in phase, so one loop drives and samples every chain on the falling edge.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // SHIFT
  int  cycles = 2048;
  byte shifted_in [CHAINS][MAX_CYCLES];
  byte shifted_out [CHAINS][MAX_CYCLES];

  function automatic byte as_char(logic value);
    if (value === 1'b0)
      return "0";
    if (value === 1'b1)
      return "1";
    return "x";
  endfunction

  initial begin
    string text;

    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Sample k is taken after k rising edges. Input k is captured at rising edge k + 1, so a
    // chain of n flops shows input k at sample k + n.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][k] = as_char(scan_out[chain]);
        scan_in[chain] = 1'($urandom);
        shifted_in[chain][k] = as_char(scan_in[chain]);
      end
    end

    // Streams for the judging script
    $display("SCAN CYCLES %0d", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = "";
      for (int k = 0; k < cycles; k++)
        text = {text, string'(shifted_in[chain][k])};
      $display("SCAN IN %0d %s", chain, text);
      text = "";
      for (int k = 0; k < cycles; k++)
        text = {text, string'(shifted_out[chain][k])};
      $display("SCAN OUT %0d %s", chain, text);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
