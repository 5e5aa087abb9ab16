// Reads symbol 0 back from the buffer and writes the descrambled pilots into the pilot table.
module crs_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,
  input  logic [8:0]   cfg_cell_id,
  input  logic [2:0]   cfg_bw,

  input  logic         symbol0_done,

  output logic         gold_start,
  output logic         gold_advance,
  input  logic         gold_ready,
  input  logic [31:0]  gold_word,

  output logic         est_rd_en,
  output logic [7:0]   est_rd_addr,
  input  logic [383:0] buf_rdata,

  input  logic         comb_pt_ce,     // combiner reads pass through the table port
  input  logic [7:0]   comb_pt_addr,
  output logic         pt_ce,
  output logic         pt_we,
  output logic [7:0]   pt_addr,
  output logic [127:0] pt_wdata,

  output logic         est_done
);

  localparam int READ_LATENCY = 4;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    WAIT,
    READ,
    DRAIN,
    DONE
  } state_t;

  state_t state;

  // PILOT POSITIONS
  logic [7:0] last_pilot;              // 2 N_RB - 1
  logic [2:0] offset_port0;
  logic [2:0] offset_port1;

  always_comb begin
    case (cfg_bw)
      3'd0:    last_pilot = 8'd11;
      3'd1:    last_pilot = 8'd29;
      3'd2:    last_pilot = 8'd49;
      3'd3:    last_pilot = 8'd99;
      3'd4:    last_pilot = 8'd149;
      default: last_pilot = 8'd199;
    endcase
  end

  assign offset_port1 = (offset_port0 >= 3'd3) ? offset_port0 - 3'd3 : offset_port0 + 3'd3;

  always_ff @(posedge clk) begin
    offset_port0 <= 3'(cfg_cell_id % 9'd6);
  end

  // SEQUENCER
  logic [7:0] read_addr;
  logic [7:0] write_count;
  logic       write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (sf_go) begin
      state <= SEED;
    end else begin
      case (state)
        SEED:    state <= WAIT;
        WAIT:    if (gold_ready && symbol0_done) state <= READ;
        READ:    if (read_addr == last_pilot) state <= DRAIN;
        DRAIN:   if (write_valid && write_count == last_pilot) state <= DONE;
        default: ;
      endcase
    end
  end

  assign gold_start = (state == SEED);
  assign est_done   = (state == DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_rd_en <= 1'b0;
    end else begin
      est_rd_en <= (state == READ) && !sf_go;
    end
  end

  always_ff @(posedge clk) begin
    if (state != READ) begin
      read_addr <= 8'd0;
    end else begin
      read_addr <= read_addr + 8'd1;
    end
    est_rd_addr <= read_addr;
  end

  // RETURN TRACKING
  logic [READ_LATENCY-1:0] returning;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      returning <= '0;
    end else begin
      returning <= {returning[READ_LATENCY-2:0], est_rd_en};
    end
  end

  // SCRAMBLING BITS
  // Each pilot takes two bits, so one Gold word covers 16 pilots. The first word is taken
  // when the reads start and the next one is asked for at once.
  logic [31:0] scramble;
  logic [3:0]  pilot_count;
  logic        pilot_valid;
  logic        count_clk;

  assign pilot_valid  = returning[READ_LATENCY-1];
  assign gold_advance = (state == WAIT && gold_ready && symbol0_done) ||
                        (pilot_valid && pilot_count == 4'd15);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (state == WAIT || pilot_valid || write_valid),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (state == WAIT) begin
      scramble    <= gold_word;
      pilot_count <= 4'd0;
    end else if (pilot_valid) begin
      scramble    <= (pilot_count == 4'd15) ? gold_word : {2'b00, scramble[31:2]};
      pilot_count <= pilot_count + 4'd1;
    end
  end

  // PILOT CAPTURE
  logic         data_clk;
  logic [63:0]  pilot_port0;           // antenna 0 in [31:0], antenna 1 in [63:32]
  logic [63:0]  pilot_port1;
  logic [1:0]   pilot_bits;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pilot_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // Offsets 6 and 7 never occur, because offset_port0 is reloaded with cell_id mod 6 every
  // cycle. They read as zero so that the select is defined for every code.
  function automatic logic [63:0] pilot_field(input logic [383:0] data, input logic [2:0] offset);
    case (offset)
      3'd0:    return data[63:0];
      3'd1:    return data[127:64];
      3'd2:    return data[191:128];
      3'd3:    return data[255:192];
      3'd4:    return data[319:256];
      3'd5:    return data[383:320];
      default: return 64'd0;
    endcase
  endfunction

  always_ff @(posedge data_clk) begin
    pilot_port0 <= pilot_field(buf_rdata, offset_port0);
    pilot_port1 <= pilot_field(buf_rdata, offset_port1);
    pilot_bits  <= scramble[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pilot_valid;
    end
  end

  always_ff @(posedge count_clk) begin
    if (state == WAIT) begin
      write_count <= 8'd0;
    end else if (write_valid) begin
      write_count <= write_count + 8'd1;
    end
  end

  // DESCRAMBLING
  // h = conj(s) y / 2 with s = (1 - 2 c0) + j (1 - 2 c1). The 18-bit sums keep -32768
  // exact; the table keeps the low 16 bits.
  function automatic logic [31:0] descramble(input logic [31:0] y, input logic [1:0] c);
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    logic signed [17:0] h_i;
    logic signed [17:0] h_q;
    y_i = 18'(signed'(y[15:0]));
    y_q = 18'(signed'(y[31:16]));
    h_i = (c[0] ? -y_i : y_i) + (c[1] ? -y_q : y_q);
    h_q = (c[0] ? -y_q : y_q) - (c[1] ? -y_i : y_i);
    return {h_q[16:1], h_i[16:1]};
  endfunction

  // TABLE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_ce <= 1'b0;
      pt_we <= 1'b0;
    end else begin
      pt_ce <= write_valid | comb_pt_ce;
      pt_we <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pt_addr <= write_count;
    end else if (comb_pt_ce) begin
      pt_addr <= comb_pt_addr;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pt_wdata <= {descramble(pilot_port1[63:32], pilot_bits), descramble(pilot_port1[31:0], pilot_bits),
                 descramble(pilot_port0[63:32], pilot_bits), descramble(pilot_port0[31:0], pilot_bits)};
  end

endmodule
