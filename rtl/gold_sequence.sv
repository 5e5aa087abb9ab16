// Gold sequence generator shared in turn by the CRS, PCFICH and PDCCH scrambling.
module gold_sequence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sf_go,
  input  logic [3:0]  sf_num,
  input  logic [8:0]  cfg_cell_id,
  input  logic [2:0]  cfg_bw,

  input  logic        crs_start,
  input  logic        crs_advance,
  input  logic        pcfich_start,    // PCFICH takes one word only
  input  logic        pdcch_start,
  input  logic        pdcch_advance,

  output logic        gold_ready,
  output logic [31:0] gold_word        // c(n) in bit 0 up to c(n+31) in bit 31
);

  // Registers after the 1600-step advance. x1 always starts from 1, so its state is a
  // constant; x2(1600+i) is the parity of c_init masked by X2_JUMP[i]. Both are generated
  // by tb/unit/gold_jump.py. Every c_init used here is below 2^28.
  localparam logic [30:0] X1_JUMPED = 31'h5e485840;
  localparam logic [30:0] X2_JUMP [31] = '{
    31'h0099110e,
    31'h0132221c,
    31'h02644438,
    31'h04c88870,
    31'h099110e0,
    31'h132221c0,
    31'h26444380,
    31'h4c888700,
    31'h19110e0f,
    31'h32221c1e,
    31'h6444383c,
    31'h48887077,
    31'h1110e0e1,
    31'h2221c1c2,
    31'h44438384,
    31'h08870707,
    31'h110e0e0e,
    31'h221c1c1c,
    31'h44383838,
    31'h0870707f,
    31'h10e0e0fe,
    31'h21c1c1fc,
    31'h438383f8,
    31'h070707ff,
    31'h0e0e0ffe,
    31'h1c1c1ffc,
    31'h38383ff8,
    31'h70707ff0,
    31'h60e0ffef,
    31'h41c1ffd1,
    31'h0383ffad
  };

  typedef enum logic [2:0] {
    IDLE,
    FACTOR,
    SEED,
    JUMP,
    SKIP,
    READY
  } state_t;

  typedef enum logic [1:0] {
    MODE_CRS,
    MODE_PCFICH,
    MODE_PDCCH
  } mode_t;

  state_t      state;
  mode_t       mode;
  logic [30:0] x1;                     // x1(n) in bit 0
  logic [30:0] x2;
  logic [27:0] c_init;
  logic [2:0]  skip_words;
  logic [3:0]  skip_pairs;

  // LFSR STEPS
  function automatic logic [30:0] x1_steps(input logic [30:0] x, input int steps);
    logic [30:0] value;
    value = x;
    for (int n = 0; n < steps; n++) begin
      value = {value[3] ^ value[0], value[30:1]};
    end
    return value;
  endfunction

  function automatic logic [30:0] x2_steps(input logic [30:0] x, input int steps);
    logic [30:0] value;
    value = x;
    for (int n = 0; n < steps; n++) begin
      value = {value[3] ^ value[2] ^ value[1] ^ value[0], value[30:1]};
    end
    return value;
  endfunction

  // C_INIT
  // CRS:    1024 * (14 sf + 8) * (2 cell_id + 1) + 2 cell_id + 1
  // PCFICH: 512 * (sf + 1) * (2 cell_id + 1) + cell_id
  // PDCCH:  512 * sf + cell_id
  logic [7:0]  seed_factor;
  logic [17:0] seed_product;
  logic [9:0]  cell_odd;

  assign cell_odd     = {cfg_cell_id, 1'b1};
  assign seed_product = seed_factor * cell_odd;

  // CRS OFFSET
  // The CRS uses c(2m') from m' = 110 - N_RB on, so 220 - 2 N_RB bits are skipped.
  logic [2:0] crs_skip_words;
  logic [3:0] crs_skip_pairs;

  always_comb begin
    case (cfg_bw)
      3'd0:    {crs_skip_words, crs_skip_pairs} = {3'd6, 4'd8};     // 208 bits
      3'd1:    {crs_skip_words, crs_skip_pairs} = {3'd5, 4'd15};    // 190
      3'd2:    {crs_skip_words, crs_skip_pairs} = {3'd5, 4'd5};     // 170
      3'd3:    {crs_skip_words, crs_skip_pairs} = {3'd3, 4'd12};    // 120
      3'd4:    {crs_skip_words, crs_skip_pairs} = {3'd2, 4'd3};     // 70
      default: {crs_skip_words, crs_skip_pairs} = {3'd0, 4'd10};    // 20
    endcase
  end

  // SEQUENCER
  logic start;
  logic advance;

  assign start   = crs_start | pcfich_start | pdcch_start;
  assign advance = crs_advance | pdcch_advance;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      state <= IDLE;
    end else if (start) begin
      state <= FACTOR;
    end else begin
      case (state)
        FACTOR:  state <= SEED;
        SEED:    state <= JUMP;
        JUMP:    state <= SKIP;
        SKIP:    if (skip_words == 0 && skip_pairs == 0) state <= READY;
        default: ;
      endcase
    end
  end

  assign gold_ready = (state == READY);

  // SEED
  logic seed_clk;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (start || state == FACTOR || state == SEED),
    .test_enable (scan_en),
    .gclk        (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (start) begin
      mode <= crs_start ? MODE_CRS : (pcfich_start ? MODE_PCFICH : MODE_PDCCH);
    end
  end

  always_ff @(posedge seed_clk) begin
    if (state == FACTOR) begin
      seed_factor <= (mode == MODE_CRS) ? 8'(14 * sf_num + 8) : 8'(sf_num + 1);
    end
  end

  always_ff @(posedge seed_clk) begin
    if (state == SEED) begin
      case (mode)
        MODE_CRS:    c_init <= {seed_product, cell_odd};
        MODE_PCFICH: c_init <= {5'd0, seed_product[13:0], cfg_cell_id};
        default:     c_init <= {15'd0, sf_num, cfg_cell_id};
      endcase
    end
  end

  // REGISTERS
  logic lfsr_clk;

  clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (state == JUMP || (state == SKIP && (skip_words != 0 || skip_pairs != 0)) ||
                  (state == READY && advance)),
    .test_enable (scan_en),
    .gclk        (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    case (state)
      JUMP: begin
        x1 <= X1_JUMPED;
        for (int i = 0; i < 31; i++) begin
          x2[i] <= ^(X2_JUMP[i][27:0] & c_init);
        end
        skip_words <= (mode == MODE_CRS) ? crs_skip_words : 3'd0;
        skip_pairs <= (mode == MODE_CRS) ? crs_skip_pairs : 4'd0;
      end

      SKIP: begin
        if (skip_words != 0) begin
          x1         <= x1_steps(x1, 32);
          x2         <= x2_steps(x2, 32);
          skip_words <= skip_words - 3'd1;
        end else if (skip_pairs != 0) begin
          x1         <= x1_steps(x1, 2);
          x2         <= x2_steps(x2, 2);
          skip_pairs <= skip_pairs - 4'd1;
        end
      end

      READY: begin
        if (advance) begin
          x1 <= x1_steps(x1, 32);
          x2 <= x2_steps(x2, 32);
        end
      end

      default: ;
    endcase
  end

  // OUTPUT WORD
  assign gold_word = {x1[3] ^ x1[0] ^ x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x1 ^ x2};

endmodule
