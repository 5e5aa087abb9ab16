`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE pdcch_top
`endif

module xcheck_tb;

  localparam int MAX_SUBFRAMES = 64;
  localparam int MAX_FFT_WORDS = 65536;
  localparam int SYMBOL_SPACING = 4096;
  localparam int SUBFRAME_LEAD = 16;
  localparam int VERDICT_TIMEOUT = 30000;
  localparam int MAX_REPORTS = 10;
  localparam real WATCHDOG_NS = 5.0e6;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fft_valid = 1'b0;
  logic [127:0] fft_data = 'x;
  logic [3:0]   fft_symbol = 'x;
  logic [9:0]   fft_word = 'x;
  logic         sf_start = 1'b0;
  logic [3:0]   sf_number = 'x;
  wire          sleep_req;
  wire          dci_valid;
  wire  [79:0]  dci_data;
  logic         dci_ready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  `DUT_MODULE dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .fft_symbol     (fft_symbol),
    .fft_word       (fft_word),
    .sf_start       (sf_start),
    .sf_number      (sf_number),
    .sleep_req      (sleep_req),
    .dci_valid      (dci_valid),
    .dci_data       (dci_data),
    .dci_ready      (dci_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SETTINGS
  string case_name = "smallcce";
  string case_root = "tests/cases";
  real   clk_period = 1.017252;
  bit    force_x = 1'b0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #4.0 ring_clk = ~ring_clk;
  end

  // UNKNOWN OUTPUTS
  // Inputs that a valid or start qualifies are driven unknown while it is low, so the check
  // also shows that no control output depends on them then.
  bit clk_armed = 1'b0;
  bit ring_armed = 1'b0;
  int clk_edges = 0;
  int ring_edges = 0;
  int unknowns = 0;
  int errors = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (clk_armed) begin
      clk_edges++;
      if ($isunknown({sleep_req, dci_valid}) || (dci_valid === 1'b1 && $isunknown(dci_data))) begin
        unknowns++;
        report($sformatf("unknown clk output: sleep_req %b, dci_valid %b, dci_data %h", sleep_req, dci_valid,
                         dci_data));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      ring_edges++;
      if ($isunknown({ring_out_valid, ring_out_first}) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        unknowns++;
        report($sformatf("unknown ring output: valid %b, first %b, data %h", ring_out_valid, ring_out_first,
                         ring_out_data));
      end
    end
  end

  // CASE FILES
  logic [31:0]  count_table [0:0];
  logic [95:0]  subframe_table [0:MAX_SUBFRAMES-1];
  logic [143:0] fft_table [0:MAX_FFT_WORDS-1];
  int           subframe_count = 0;
  int           fft_first [MAX_SUBFRAMES];

  function automatic int fft_count(int index);
    return int'(subframe_table[index][19:8]);
  endfunction

  function automatic int dci_count(int index);
    return int'(subframe_table[index][7:2]);
  endfunction

  task automatic load_case();
    string folder;
    int handle;
    int total;

    folder = {case_root, "/", case_name};
    handle = $fopen({folder, "/count.hex"}, "r");
    if (handle == 0) begin
      report($sformatf("no case files in %s", folder));
      finish_run();
    end
    $fclose(handle);
    count_table[0] = 'x;
    $readmemh({folder, "/count.hex"}, count_table);
    if ($isunknown(count_table[0]) || count_table[0] == 0 || count_table[0] > MAX_SUBFRAMES) begin
      report($sformatf("%s/count.hex holds no usable count", folder));
      finish_run();
    end
    subframe_count = int'(count_table[0]);
    $readmemh({folder, "/subframes.hex"}, subframe_table);
    $readmemh({folder, "/fft.hex"}, fft_table);
    total = 0;
    for (int index = 0; index < subframe_count; index++) begin
      fft_first[index] = total;
      total += fft_count(index);
    end
    if (total == 0 || total > MAX_FFT_WORDS || $isunknown(fft_table[total - 1])) begin
      report($sformatf("%s/fft.hex does not hold the %0d words that subframes.hex counts", folder, total));
      finish_run();
    end
    $display("case %s: %0d subframes, %0d FFT words", case_name, subframe_count, total);
  endtask

  // RING
  logic [7:0] read_value;
  int         read_count = 0;
  int         out_position = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1)
        out_position = 0;
      if (out_position == 2) begin
        read_value = ring_out_data;
        read_count++;
      end
      out_position++;
    end
  end

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'bx;
      ring_in_data = 'x;
    end
  endtask

  task automatic ring_frame(logic [7:0] command, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = data;
    ring_idle(2);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [7:0] value);
    int reads_before;
    reads_before = read_count;
    ring_frame({1'b0, address}, 8'h00);
    for (int count = 0; count < 8 && read_count == reads_before; count++)
      @(negedge ring_clk);
    value = read_count == reads_before ? 8'hxx : read_value;
  endtask

  task automatic configure(int index);
    logic [7:0] status;
    for (int register_index = 0; register_index <= 8; register_index++)
      ring_frame({1'b1, 7'(register_index)}, subframe_table[index][24 + 8*register_index +: 8]);
    ring_frame(8'h89, 8'h01);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(7'h09, status);
      if (status[1:0] === 2'b10)
        return;
    end
    report($sformatf("subframe %0d: CONTROL reads %02h after 200 polls, the apply did not finish", index, status));
  endtask

  // FFT AND SUBFRAMES
  task automatic idle_fft();
    fft_valid = 1'b0;
    fft_data = 'x;
    fft_symbol = 'x;
    fft_word = 'x;
  endtask

  int dci_words = 0;
  bit verdict = 1'b0;

  always @(posedge clk) begin
    if (clk_armed && dci_valid === 1'b1 && dci_ready === 1'b1) begin
      dci_words++;
      if (dci_data[0] === 1'b1)
        verdict = 1'b1;
    end
    if (clk_armed && sleep_req === 1'b1)
      verdict = 1'b1;
  end

  task automatic run_subframe(int index);
    logic [143:0] entry;
    int words_before;
    int symbol_start;

    configure(index);
    @(negedge clk);
    sf_start = 1'b1;
    sf_number = subframe_table[index][23:20];
    @(negedge clk);
    sf_start = 1'b0;
    sf_number = 'x;
    words_before = dci_words;
    if (force_x && index == 0) begin
      $display("forcing the verdict unit's sf_num unknown in subframe 0");
      force dut.u_verdict.sf_num = 'x;
    end

    // sleep_req of the previous subframe falls a few cycles after sf_start.
    repeat (SUBFRAME_LEAD) @(negedge clk);
    verdict = 1'b0;

    symbol_start = -SYMBOL_SPACING;
    for (int offset = 0; offset < fft_count(index); offset++) begin
      entry = fft_table[fft_first[index] + offset];
      if (offset == 0 || entry[141:138] != fft_table[fft_first[index] + offset - 1][141:138]) begin
        while (clk_edges < symbol_start + SYMBOL_SPACING) begin
          @(negedge clk);
          idle_fft();
        end
        symbol_start = clk_edges;
      end
      @(negedge clk);
      fft_valid = 1'b1;
      fft_symbol = entry[141:138];
      fft_word = entry[137:128];
      fft_data = entry[127:0];
    end
    @(negedge clk);
    idle_fft();

    for (int count = 0; count < VERDICT_TIMEOUT && !verdict; count++)
      @(negedge clk);
    if (force_x && index == 0)
      release dut.u_verdict.sf_num;
    if (!verdict)
      report($sformatf("subframe %0d: no verdict within %0d cycles", index, VERDICT_TIMEOUT));
    repeat (16) @(negedge clk);
    if (dci_words - words_before != dci_count(index))
      report($sformatf("subframe %0d: %0d DCI words, %0d expected", index, dci_words - words_before,
                       dci_count(index)));
  endtask

  // RUN
  task automatic finish_run();
    $display("XCHECK case %s: %0d clk edges, %0d ring_clk edges, %0d unknown samples", case_name, clk_edges,
             ring_edges, unknowns);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d errors", errors);
    $fatal(1, "xcheck failed");
  endtask

  initial begin
    #(WATCHDOG_NS);
    report($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    force_x = $test$plusargs("force_x");
    $display("xcheck: case %s, clk period %0.6f ns", case_name, clk_period);
    load_case();

    // Both resets fall before the first edge, so the asynchronous assert is an event.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_armed = 1'b1;
    clk_armed = 1'b1;
    ring_idle(3);

    for (int index = 0; index < subframe_count; index++)
      run_subframe(index);
    repeat (64) @(negedge clk);
    finish_run();
  end

endmodule
