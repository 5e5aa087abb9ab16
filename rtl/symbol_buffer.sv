// Ping-pong buffer of six SRAM banks for the FFT words of OFDM symbols 0 to 3.
module symbol_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,
  input  logic         sf_open,
  input  logic [2:0]   cfg_bw,

  input  logic         fft_valid,
  input  logic [127:0] fft_data,
  input  logic [3:0]   fft_symbol,
  input  logic [9:0]   fft_word,

  output logic [3:0]   symbol_done,

  input  logic         est_rd_en,      // banks 0 to 2 at one address
  input  logic [7:0]   est_rd_addr,
  input  logic [2:0]   comb_rd_en,     // banks of one symbol parity
  input  logic         comb_rd_odd,
  input  logic [7:0]   comb_rd_addr,
  output logic [383:0] buf_rdata       // {bank 2, 1, 0} or {bank 5, 4, 3}, four cycles after the request
);

  // PORT REGISTERS
  logic         port_valid;
  logic [127:0] port_data;
  logic [3:0]   port_symbol;
  logic [9:0]   port_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data   <= fft_data;
    port_symbol <= fft_symbol;
    port_word   <= fft_word;
  end

  // WORD ACCEPTANCE
  // A word seen together with sf_go belongs to the new subframe.
  logic       take;
  logic [1:0] take_channel;
  logic [7:0] take_addr;

  assign take         = port_valid & (sf_open | sf_go) & (port_symbol < 4'd4);
  assign take_channel = 2'(port_word % 10'd3);
  assign take_addr    = 8'(port_word / 10'd3);

  // WORD COUNTS
  logic [9:0] words_per_symbol;
  logic [9:0] word_count [4];

  always_comb begin
    case (cfg_bw)
      3'd0:    words_per_symbol = 10'd36;
      3'd1:    words_per_symbol = 10'd90;
      3'd2:    words_per_symbol = 10'd150;
      3'd3:    words_per_symbol = 10'd300;
      3'd4:    words_per_symbol = 10'd450;
      default: words_per_symbol = 10'd600;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        word_count[s] <= 10'd0;
      end
      symbol_done <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [9:0] count;
        count = sf_go ? 10'd0 : word_count[s];
        if (take && port_symbol[1:0] == 2'(s) && count != words_per_symbol) begin
          count = count + 10'd1;
        end
        word_count[s]  <= count;
        symbol_done[s] <= (count == words_per_symbol);
      end
    end
  end

  // BANK REQUESTS
  // Banks k and k+3 share channel k, so one write data register serves both. Writes have
  // priority. Reads of symbol s and writes of symbol s+1 go to banks of opposite parity,
  // and symbol s+2 arrives only after symbol s has been read.
  logic [5:0]   bank_ce;
  logic [5:0]   bank_we;
  logic [7:0]   bank_addr    [6];
  logic [127:0] channel_data [3];
  logic [127:0] bank_rdata   [6];
  logic [5:0]   bank_read;
  logic [5:0]   bank_write;
  logic [2:0]   channel_take;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      bank_read[k]  = (k < 3) ? (est_rd_en || (comb_rd_en[k % 3] && !comb_rd_odd))
                              : (comb_rd_en[k % 3] && comb_rd_odd);
      bank_write[k] = take && take_channel == 2'(k % 3) && port_symbol[0] == (k >= 3);
    end
    for (int j = 0; j < 3; j++) begin
      channel_take[j] = take && take_channel == 2'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 6'd0;
      bank_we <= 6'd0;
    end else begin
      bank_ce <= bank_write | bank_read;
      bank_we <= bank_write;
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (take || bank_read != 6'd0),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (bank_write[k]) begin
        bank_addr[k] <= take_addr;
      end else if (bank_read[k]) begin
        bank_addr[k] <= est_rd_en ? est_rd_addr : comb_rd_addr;
      end
    end
  end

  logic [2:0] channel_clk;

  clock_gate u_channel_gate [2:0] (
    .clk         (clk),
    .enable      (channel_take),
    .test_enable (scan_en),
    .gclk        (channel_clk)
  );

  for (genvar j = 0; j < 3; j++) begin : g_channel
    logic [127:0] data;

    always_ff @(posedge channel_clk[j]) begin
      data <= port_data;
    end

    assign channel_data[j] = data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 6; k++) begin
        if (bank_write[k] && bank_read[k]) begin
          $error("symbol_buffer: read of bank %0d lost to a write", k);
        end
      end
    end
  end
`endif

  // BANKS
  logic [47:0]  bank_addr_bus;
  logic [767:0] bank_wdata_bus;
  logic [767:0] bank_rdata_bus;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      bank_addr_bus[8 * k +: 8]      = bank_addr[k];
      bank_wdata_bus[128 * k +: 128] = channel_data[k % 3];
      bank_rdata[k]                  = bank_rdata_bus[128 * k +: 128];
    end
  end

  sram_256x128 u_bank [5:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr_bus),
    .wdata   (bank_wdata_bus),
    .rdata   (bank_rdata_bus)
  );

  // READ RETURN
  // The parity of each read follows it through the bank and its capture register, and
  // each channel's output register takes the bank of that parity.
  logic [2:0] read_pending;
  logic [2:0] read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
    end else begin
      read_pending <= {read_pending[1:0], |bank_read};
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= {read_odd[1:0], ~est_rd_en & comb_rd_odd};
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending[2]),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    buf_rdata <= read_odd[2] ? {bank_rdata[5], bank_rdata[4], bank_rdata[3]}
                             : {bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

endmodule
