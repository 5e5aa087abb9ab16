// Decodes the CFI from PCFICH, then equalizes every REG of the control symbols into LLRs.
module sfbc_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,
  input  logic [8:0]   cfg_cell_id,
  input  logic [2:0]   cfg_bw,
  input  logic [4:0]   cfg_llr_shift,

  input  logic [3:0]   symbol_done,
  input  logic         est_done,
  input  logic         deint_ready,

  output logic         gold_start,
  input  logic         gold_ready,
  input  logic [31:0]  gold_word,

  output logic [2:0]   comb_rd_en,
  output logic         comb_rd_odd,
  output logic [7:0]   comb_rd_addr,
  input  logic [383:0] buf_rdata,

  output logic         comb_pt_ce,
  output logic [7:0]   comb_pt_addr,
  input  logic [127:0] pt_rdata,

  output logic [31:0]  pcfich_reg,     // REG indices r_3 .. r_0, 8 bits each
  output logic         cfi_valid,
  output logic [1:0]   fe_cfi,

  output logic         reg_valid,      // one cycle per REG, at least eight cycles apart
  output logic [31:0]  reg_llr,        // LLR j in [4j+3:4j]
  output logic [1:0]   reg_symbol,
  output logic [8:0]   reg_index,
  output logic         reg_last
);

  // Pipeline positions, in cycles after a pair enters the first descriptor. Pairs enter
  // at least four cycles apart, so each position holds at most one pair.
  localparam int PILOT_READ  = 0;      // 0 to 3: words m0, m0+1, m1, m1+1
  localparam int PORT0_LOW   = 4;      // the words arrive at 4 to 7
  localparam int BUFFER_READ = 5;
  localparam int INTERP_OP   = 6;      // 6 to 9, two products a cycle
  localparam int RE_LOAD     = 10;
  localparam int COMBINE_OP  = 11;     // 11 to 14, eight products a cycle over two stages
  localparam int TAG_COPY    = 17;
  localparam int LLR_OUT     = 18;     // 18 to 21, one LLR a cycle
  localparam int DEPTH       = 22;

  // CONFIGURATION
  logic [7:0] last_pilot;              // 2 N_RB - 1
  logic [8:0] symbol0_regs;            // 2 N_RB
  logic [8:0] data_regs;               // 3 N_RB
  logic [7:0] half_rb [4];             // floor(i N_RB / 2)

  always_comb begin
    case (cfg_bw)
      3'd0: begin
        last_pilot = 8'd11;
        half_rb    = '{8'd0, 8'd3, 8'd6, 8'd9};
      end
      3'd1: begin
        last_pilot = 8'd29;
        half_rb    = '{8'd0, 8'd7, 8'd15, 8'd22};
      end
      3'd2: begin
        last_pilot = 8'd49;
        half_rb    = '{8'd0, 8'd12, 8'd25, 8'd37};
      end
      3'd3: begin
        last_pilot = 8'd99;
        half_rb    = '{8'd0, 8'd25, 8'd50, 8'd75};
      end
      3'd4: begin
        last_pilot = 8'd149;
        half_rb    = '{8'd0, 8'd37, 8'd75, 8'd112};
      end
      default: begin
        last_pilot = 8'd199;
        half_rb    = '{8'd0, 8'd50, 8'd100, 8'd150};
      end
    endcase
  end

  assign symbol0_regs = {1'b0, last_pilot} + 9'd1;
  assign data_regs    = 9'(symbol0_regs + (symbol0_regs >> 1));

  // Pilot offsets v0 and v1, and the data subcarriers of a symbol 0 REG
  logic [2:0] cell_offset;             // v0 = cell_id mod 6
  logic [2:0] offset_port [2];
  logic [2:0] data_offset [4];

  always_ff @(posedge clk) begin
    cell_offset <= 3'(cfg_cell_id % 9'd6);
  end

  always_comb begin
    offset_port[0] = cell_offset;
    offset_port[1] = (cell_offset >= 3'd3) ? cell_offset - 3'd3 : cell_offset + 3'd3;
    case (cell_offset)
      3'd0, 3'd3: data_offset = '{3'd1, 3'd2, 3'd4, 3'd5};
      3'd1, 3'd4: data_offset = '{3'd0, 3'd2, 3'd3, 3'd5};
      default:    data_offset = '{3'd0, 3'd1, 3'd3, 3'd4};
    endcase
  end

  // PCFICH REGS
  // cell_id mod 2 N_RB = 2 ((cell_id >> 1) mod N_RB) + cell_id[0]
  logic       divide_start;
  logic       divide_done;
  logic [6:0] half_remainder;
  logic [7:0] cell_remainder;

  serial_remainder #(
    .DIVISOR_BITS (7)
  ) u_cell_remainder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (divide_start),
    .dividend  ({1'b0, cfg_cell_id[8:1]}),
    .divisor   (symbol0_regs[7:1]),
    .done      (divide_done),
    .remainder (half_remainder)
  );

  assign cell_remainder = {half_remainder, cfg_cell_id[0]};
  assign divide_start   = sf_go;

  logic pcfich_clk;

  clock_gate u_pcfich_gate (
    .clk         (clk),
    .enable      (divide_done),
    .test_enable (scan_en),
    .gclk        (pcfich_clk)
  );

  always_ff @(posedge pcfich_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0] sum;
      sum = {1'b0, cell_remainder} + {1'b0, half_rb[i]};
      pcfich_reg[8 * i +: 8] <= (sum >= symbol0_regs) ? 8'(sum - symbol0_regs) : sum[7:0];
    end
  end

  // SEQUENCER
  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    WAIT_EST,
    SEED,
    WAIT_GOLD,
    PCFICH,
    WAIT_CFI,
    SYMBOL
  } state_t;

  state_t     state;
  logic [1:0] issue_wait;
  logic       issue;
  logic       pair_index;
  logic [1:0] pcfich_count;
  logic [8:0] reg_count;
  logic [1:0] symbol;
  logic [7:0] word_quotient;           // word 2g + pair_index of a symbol 1 to 3, div 3
  logic [1:0] word_residue;            // and mod 3
  logic [1:0] last_symbol;             // L_ctrl - 1
  logic [8:0] symbol_regs;
  logic       pair_last;
  logic [DEPTH-1:0] token;

  assign symbol_regs = (symbol == 2'd0) ? symbol0_regs : data_regs;
  assign pair_last   = pair_index && reg_count == symbol_regs - 9'd1;
  assign issue       = (issue_wait == 2'd0) &&
                       (state == PCFICH || (state == SYMBOL && symbol_done[symbol]));

  // CLOCK GATES
  logic sequence_clk;
  logic descriptor_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (state == WAIT_GOLD || state == WAIT_CFI || issue),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (issue || token[3] || token[7] || token[11] || token[15]),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (sf_go) begin
      state <= SETUP;
    end else begin
      case (state)
        SETUP:     if (divide_done) state <= WAIT_EST;
        WAIT_EST:  if (est_done) state <= SEED;
        SEED:      state <= WAIT_GOLD;
        WAIT_GOLD: if (gold_ready) state <= PCFICH;
        PCFICH:    if (issue && pair_index && pcfich_count == 2'd3) state <= WAIT_CFI;
        WAIT_CFI:  if (deint_ready) state <= SYMBOL;
        SYMBOL:    if (issue && pair_last && symbol == last_symbol) state <= IDLE;
        default: ;
      endcase
    end
  end

  assign gold_start = (state == SEED);

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      issue_wait <= 2'd0;
    end else if (issue) begin
      issue_wait <= 2'd3;
    end else if (issue_wait != 2'd0) begin
      issue_wait <= issue_wait - 2'd1;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (state == WAIT_GOLD || state == WAIT_CFI) begin
      pair_index    <= 1'b0;
      pcfich_count  <= 2'd0;
      reg_count     <= 9'd0;
      symbol        <= 2'd0;
      word_quotient <= 8'd0;
      word_residue  <= 2'd0;
    end else if (issue) begin
      pair_index <= ~pair_index;
      if (state == PCFICH) begin
        if (pair_index) begin
          pcfich_count <= pcfich_count + 2'd1;
        end
      end else if (pair_last) begin
        reg_count     <= 9'd0;
        symbol        <= symbol + 2'd1;
        word_quotient <= 8'd0;
        word_residue  <= 2'd0;
      end else begin
        if (pair_index) begin
          reg_count <= reg_count + 9'd1;
        end
        if (word_residue == 2'd2) begin
          word_residue  <= 2'd0;
          word_quotient <= word_quotient + 8'd1;
        end else begin
          word_residue <= word_residue + 2'd1;
        end
      end
    end
  end

  // PAIR ADDRESSES
  // Subcarrier k of the pair's first RE is split as k = 6 kq + kr. Each port then needs
  // pilots m and m+1 with t = k - v = 6 m + d, clamped at both band edges.
  logic       pair_symbol0;
  logic [7:0] pair_reg;
  logic [7:0] pair_kq;
  logic [2:0] pair_kr;
  logic [7:0] pilot_m [2];
  logic [2:0] pilot_d [2];
  logic [2:0] pair_re_a;
  logic [2:0] pair_re_b;

  always_comb begin
    pair_symbol0 = (state == PCFICH) || (symbol == 2'd0);
    pair_reg     = (state == PCFICH) ? pcfich_reg[8 * pcfich_count +: 8] : reg_count[7:0];

    if (pair_symbol0) begin
      pair_kq   = pair_reg;
      pair_kr   = data_offset[{pair_index, 1'b0}];
      pair_re_a = data_offset[{pair_index, 1'b0}];
      pair_re_b = data_offset[{pair_index, 1'b1}];
    end else begin
      pair_kq   = word_quotient;
      pair_kr   = {word_residue, 1'b0};
      pair_re_a = {word_residue, 1'b0};
      pair_re_b = {word_residue, 1'b1};
    end

    for (int p = 0; p < 2; p++) begin
      if (pair_kr >= offset_port[p]) begin
        pilot_m[p] = pair_kq;
        pilot_d[p] = pair_kr - offset_port[p];
      end else if (pair_kq == 8'd0) begin
        pilot_m[p] = 8'd0;
        pilot_d[p] = 3'd0;
      end else begin
        pilot_m[p] = pair_kq - 8'd1;
        pilot_d[p] = pair_kr + 3'd6 - offset_port[p];
      end
      if (pilot_m[p] >= last_pilot) begin
        pilot_m[p] = last_pilot;
        pilot_d[p] = 3'd0;
      end
    end
  end

  // PAIR DESCRIPTORS
  typedef struct packed {
    logic       pcfich;
    logic       last;
    logic       pair_index;
    logic [1:0] symbol;
    logic [8:0] reg_index;
  } tag_t;

  typedef struct packed {
    logic       odd;
    logic [2:0] bank_en;
    logic [7:0] bank_addr;
    logic [2:0] weight1;
    logic [2:0] weight0;
  } fetch_t;

  tag_t       tag        [5];
  fetch_t     fetch      [2];
  logic [7:0] pilot_addr [4];
  logic [2:0] re_a       [3];          // 64-bit half of buf_rdata holding RE a
  logic [2:0] re_b       [3];

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      token <= '0;
    end else begin
      token <= {token[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge descriptor_clk) begin
    if (issue) begin
      tag[0].pcfich     <= (state == PCFICH);
      tag[0].last       <= (state == SYMBOL) && pair_last && symbol == last_symbol;
      tag[0].pair_index <= pair_index;
      tag[0].symbol     <= (state == PCFICH) ? 2'd0 : symbol;
      tag[0].reg_index  <= (state == PCFICH) ? {1'b0, pair_reg} : reg_count;
      re_a[0]           <= pair_re_a;
      re_b[0]           <= pair_re_b;

      fetch[0].odd       <= ~pair_symbol0 & symbol[0];
      fetch[0].bank_en   <= pair_symbol0 ? 3'b111 : (3'b001 << word_residue);
      fetch[0].bank_addr <= pair_kq;
      fetch[0].weight0   <= pilot_d[0];
      fetch[0].weight1   <= pilot_d[1];

      for (int p = 0; p < 2; p++) begin
        pilot_addr[2 * p]     <= pilot_m[p];
        pilot_addr[2 * p + 1] <= (pilot_m[p] == last_pilot) ? last_pilot : pilot_m[p] + 8'd1;
      end
    end

    if (token[3]) begin
      tag[1]   <= tag[0];
      fetch[1] <= fetch[0];
      re_a[1]  <= re_a[0];
      re_b[1]  <= re_b[0];
    end
    if (token[7]) begin
      tag[2]  <= tag[1];
      re_a[2] <= re_a[1];
      re_b[2] <= re_b[1];
    end
    if (token[11]) begin
      tag[3] <= tag[2];
    end
    if (token[15]) begin
      tag[4] <= tag[3];
    end
  end

  // PILOT READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_pt_ce <= 1'b0;
    end else begin
      comb_pt_ce <= |token[PILOT_READ +: 4];
    end
  end

  always_ff @(posedge clk) begin
    comb_pt_addr <= token[PILOT_READ]     ? pilot_addr[0] :
                    token[PILOT_READ + 1] ? pilot_addr[1] :
                    token[PILOT_READ + 2] ? pilot_addr[2] : pilot_addr[3];
  end

  // BUFFER READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_rd_en <= 3'b000;
    end else begin
      comb_rd_en <= token[BUFFER_READ] ? fetch[1].bank_en : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    comb_rd_odd  <= token[BUFFER_READ] & fetch[1].odd;
    comb_rd_addr <= fetch[1].bank_addr;
  end

  // DATAPATH CLOCK
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|token),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // INTERPOLATION
  // Value v = 4 port + 2 antenna + (0 for I, 1 for Q) sits in bits [16v+15:16v] of a
  // pilot word. A port's four differences are formed as its second word arrives; the
  // products then take two values a cycle, port 0 first.
  logic signed [15:0] interp_low    [8];
  logic signed [16:0] interp_diff   [8];
  logic [2:0]         interp_phase  [2];   // d = t mod 6 of each port

  always_ff @(posedge data_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (token[PORT0_LOW + 2 * p]) begin
        for (int v = 4 * p; v < 4 * p + 4; v++) begin
          interp_low[v] <= pt_rdata[16 * v +: 16];
        end
      end
      if (token[PORT0_LOW + 2 * p + 1]) begin
        for (int v = 4 * p; v < 4 * p + 4; v++) begin
          interp_diff[v] <= 17'(signed'(pt_rdata[16 * v +: 16])) - 17'(interp_low[v]);
        end
        interp_phase[p] <= (p == 0) ? fetch[1].weight0 : fetch[1].weight1;
      end
    end
  end

  // Phases 6 and 7 never occur, because d = t mod 6. They weigh zero so that the table is
  // defined for every code.
  function automatic logic [11:0] weight(input logic [2:0] phase);
    case (phase)
      3'd0:    return 12'd0;
      3'd1:    return 12'd683;
      3'd2:    return 12'd1365;
      3'd3:    return 12'd2048;
      3'd4:    return 12'd2731;
      3'd5:    return 12'd3413;
      default: return 12'd0;
    endcase
  endfunction

  logic [1:0]         interp_step;
  logic signed [15:0] interp_product [2];  // (difference x weight) >>> 12, low 16 bits
  logic signed [15:0] interp_base    [2];
  logic [1:0]         interp_slot;
  logic signed [15:0] channel_next   [8];

  assign interp_step = token[INTERP_OP + 1] ? 2'd1 :
                       token[INTERP_OP + 2] ? 2'd2 :
                       token[INTERP_OP + 3] ? 2'd3 : 2'd0;

  always_ff @(posedge data_clk) begin
    for (int j = 0; j < 2; j++) begin
      logic signed [29:0] product_full;
      product_full      = interp_diff[2 * interp_step + j] *
                          signed'({1'b0, weight(interp_phase[interp_step[1]])});
      interp_product[j] <= product_full[27:12];
      interp_base[j]    <= interp_low[2 * interp_step + j];
    end
    interp_slot <= interp_step;

    if (|token[INTERP_OP + 1 +: 4]) begin
      for (int j = 0; j < 2; j++) begin
        channel_next[2 * interp_slot + j] <= interp_base[j] + interp_product[j];
      end
    end
  end

  // RE DATA
  logic [63:0] re_data [2];            // RE a, RE b: antenna 0 in [31:0], antenna 1 in [63:32]

  // RE positions 6 and 7 never occur, since data_offset stays below 6 and word_residue
  // below 3. They read as zero so that the select is defined for every code.
  function automatic logic [63:0] re_field(input logic [383:0] data, input logic [2:0] position);
    case (position)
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
    if (token[RE_LOAD]) begin
      re_data[0] <= re_field(buf_rdata, re_a[2]);
      re_data[1] <= re_field(buf_rdata, re_b[2]);
    end
  end

  // COMBINING
  // Step 0 to 3 gives Re x0, Im x0, Re x1, Im x1; step[0] picks the imaginary part and
  // step[1] the second symbol. Multiplier 4r + j serves antenna r: j = 0 and 1 take h0I
  // and h0Q with RE a (RE b for x1), j = 2 and 3 take h1 with the other RE. The channel
  // estimates are loaded at step 0, the moment the pair's last estimate is in, and held;
  // the two h1 operands then swap every step.
  logic [1:0]         combine_step;
  logic signed [15:0] operand_h [8];
  logic signed [15:0] operand_r [8];
  logic [1:0]         operand_step;

  assign combine_step = token[COMBINE_OP + 1] ? 2'd1 :
                        token[COMBINE_OP + 2] ? 2'd2 :
                        token[COMBINE_OP + 3] ? 2'd3 : 2'd0;

  always_ff @(posedge data_clk) begin
    for (int r = 0; r < 2; r++) begin
      logic        imaginary;
      logic        second;
      logic [31:0] first_re;
      logic [31:0] other_re;

      imaginary = combine_step[0];
      second    = combine_step[1];
      first_re  = second ? re_data[1][32 * r +: 32] : re_data[0][32 * r +: 32];
      other_re  = second ? re_data[0][32 * r +: 32] : re_data[1][32 * r +: 32];

      if (combine_step == 2'd0) begin
        operand_h[4 * r]     <= channel_next[2 * r];
        operand_h[4 * r + 1] <= channel_next[2 * r + 1];
        operand_h[4 * r + 2] <= channel_next[4 + 2 * r];
        operand_h[4 * r + 3] <= channel_next[4 + 2 * r + 1];
      end else begin
        operand_h[4 * r + 2] <= operand_h[4 * r + 3];
        operand_h[4 * r + 3] <= operand_h[4 * r + 2];
      end

      operand_r[4 * r]     <= imaginary ? first_re[31:16] : first_re[15:0];
      operand_r[4 * r + 1] <= imaginary ? first_re[15:0] : first_re[31:16];
      operand_r[4 * r + 2] <= other_re[15:0];
      operand_r[4 * r + 3] <= other_re[31:16];
    end
    operand_step <= combine_step;
  end

  // Each product takes two cycles. The first forms h times the signed high byte and h times
  // the unsigned low byte of the RE value, the second adds them.
  logic signed [23:0] product_high [8];
  logic signed [24:0] product_low  [8];
  logic [1:0]         partial_step;
  logic signed [31:0] product [8];
  logic [1:0]         product_step;
  logic signed [33:0] partial_sum [2];
  logic signed [34:0] total;

  always_ff @(posedge data_clk) begin
    for (int m = 0; m < 8; m++) begin
      product_high[m] <= operand_h[m] * signed'(operand_r[m][15:8]);
      product_low[m]  <= operand_h[m] * signed'({1'b0, operand_r[m][7:0]});
    end
    partial_step <= operand_step;

    for (int m = 0; m < 8; m++) begin
      product[m] <= 32'(product_high[m]) * 32'sd256 + 32'(product_low[m]);
    end
    product_step <= partial_step;

    // One adder per antenna: + j0, - j1 on Im, - j2 on x1, - j3 on Im x0 and Re x1
    for (int r = 0; r < 2; r++) begin
      logic signed [33:0] sum;
      sum = 34'(product[4 * r]);
      sum = product_step[0] ? sum - 34'(product[4 * r + 1]) : sum + 34'(product[4 * r + 1]);
      sum = product_step[1] ? sum - 34'(product[4 * r + 2]) : sum + 34'(product[4 * r + 2]);
      sum = ^product_step ? sum - 34'(product[4 * r + 3]) : sum + 34'(product[4 * r + 3]);
      partial_sum[r] <= sum;
    end

    total <= 35'(partial_sum[0]) + 35'(partial_sum[1]);
  end

  // LLR
  // sat7(rnd(v, LLR_SHIFT)) on the magnitude, sign restored last.
  // The magnitude is at most 2^34 and half a step at most 2^30, so 35 bits hold the sum.
  logic [34:0]        rounded;
  logic               rounded_negative;
  logic signed [3:0]  llr;

  always_ff @(posedge data_clk) begin
    logic [34:0] magnitude;
    logic [34:0] half_step;
    logic [34:0] quotient;
    logic [2:0]  limited;

    magnitude = total[34] ? 35'(-total) : 35'(total);
    half_step = (cfg_llr_shift == 5'd0) ? 35'd0 : (35'd1 << (cfg_llr_shift - 5'd1));
    rounded          <= magnitude + half_step;
    rounded_negative <= total[34];

    quotient = rounded >> cfg_llr_shift;
    limited  = (quotient > 35'd7) ? 3'd7 : quotient[2:0];
    llr      <= rounded_negative ? -signed'({1'b0, limited}) : signed'({1'b0, limited});
  end

  // LLR COLLECTION
  logic [1:0] llr_step;
  logic       llr_valid;
  tag_t       llr_tag;

  assign llr_valid = |token[LLR_OUT +: 4];
  assign llr_step  = token[LLR_OUT + 1] ? 2'd1 :
                     token[LLR_OUT + 2] ? 2'd2 :
                     token[LLR_OUT + 3] ? 2'd3 : 2'd0;

  always_ff @(posedge data_clk) begin
    if (token[TAG_COPY]) begin
      llr_tag <= tag[4];
    end
    // Decoded nibble enables rather than a variable part-select, which a netlist writer can emit
    // with a negative base that some simulators wrap to nibble 0.
    for (int j = 0; j < 8; j++) begin
      if (llr_valid && !llr_tag.pcfich && {llr_tag.pair_index, llr_step} == 3'(j)) begin
        reg_llr[4 * j +: 4] <= llr;
      end
    end
    if (llr_valid && llr_tag.pair_index && llr_step == 2'd3) begin
      reg_symbol <= llr_tag.symbol;
      reg_index  <= llr_tag.reg_index;
      reg_last   <= llr_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= llr_valid && !llr_tag.pcfich && llr_tag.pair_index && llr_step == 2'd3;
    end
  end

  // CFI
  // Correlation with the three codewords after the PCFICH descrambling. CFI k has its 0
  // bits at n mod 3 = k - 1.
  logic [31:0]       pcfich_scramble;
  logic [4:0]        pcfich_bit;
  logic [1:0]        pcfich_phase;     // n mod 3
  logic signed [8:0] correlation [3];
  logic              correlated;

  always_ff @(posedge sequence_clk) begin
    if (state == WAIT_GOLD) begin
      pcfich_scramble <= gold_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      pcfich_bit   <= 5'd0;
      pcfich_phase <= 2'd0;
      correlation  <= '{9'sd0, 9'sd0, 9'sd0};
      correlated   <= 1'b0;
    end else if (llr_valid && llr_tag.pcfich) begin
      logic signed [8:0] value;
      value = pcfich_scramble[pcfich_bit] ? -9'(llr) : 9'(llr);
      for (int k = 0; k < 3; k++) begin
        correlation[k] <= (pcfich_phase == 2'(k)) ? correlation[k] + value : correlation[k] - value;
      end
      pcfich_bit   <= pcfich_bit + 5'd1;
      pcfich_phase <= (pcfich_phase == 2'd2) ? 2'd0 : pcfich_phase + 2'd1;
      correlated   <= (pcfich_bit == 5'd31);
    end
  end

  // Ties go to the smaller CFI
  logic [1:0] cfi_choice;

  assign cfi_choice = (correlation[0] >= correlation[1] && correlation[0] >= correlation[2]) ? 2'd1 :
                      (correlation[1] >= correlation[2]) ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      cfi_valid <= 1'b0;
    end else if (correlated) begin
      cfi_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_cfi      <= 2'd0;
      last_symbol <= 2'd0;
    end else if (correlated && !cfi_valid) begin
      fe_cfi      <= cfi_choice;
      last_symbol <= (cfg_bw == 3'd0) ? cfi_choice : cfi_choice - 2'd1;
    end
  end

endmodule
