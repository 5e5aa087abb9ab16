// Places each PDCCH REG's LLRs at its interleaved quadruplet in the LLR store.
module reg_deinterleaver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,
  input  logic [8:0]   cfg_cell_id,
  input  logic [2:0]   cfg_bw,
  input  logic [1:0]   cfg_ng,

  input  logic [31:0]  pcfich_reg,
  input  logic         cfi_valid,
  input  logic [1:0]   fe_cfi,
  output logic         deint_ready,

  input  logic         reg_valid,
  input  logic [31:0]  reg_llr,
  input  logic [1:0]   reg_symbol,
  input  logic [8:0]   reg_index,
  input  logic         reg_last,
  output logic         deint_done,

  input  logic         desc_llr_ce,    // descrambler requests, taken when the REG path is idle
  input  logic         desc_llr_we,
  input  logic [7:0]   desc_llr_addr,
  input  logic [127:0] desc_llr_wdata,

  output logic         fe_llr_ce,
  output logic         fe_llr_we,
  output logic [7:0]   fe_llr_addr,
  output logic [127:0] fe_llr_wdata,
  input  logic [127:0] llr_rdata,

  output logic [9:0]   fe_m_quad,
  output logic [6:0]   fe_n_cce
);

  localparam logic [4:0] COLUMN [32] = '{
    5'd1, 5'd17, 5'd9, 5'd25, 5'd5, 5'd21, 5'd13, 5'd29, 5'd3, 5'd19, 5'd11, 5'd27, 5'd7, 5'd23, 5'd15, 5'd31,
    5'd0, 5'd16, 5'd8, 5'd24, 5'd4, 5'd20, 5'd12, 5'd28, 5'd2, 5'd18, 5'd10, 5'd26, 5'd6, 5'd22, 5'd14, 5'd30
  };

  // CONFIGURATION
  // The bandwidth is kept one-hot here so that the tables below are shallow.
  logic [5:0] bandwidth;
  logic [8:0] data_regs;               // 3 N_RB, REGs of a symbol 1 to 3
  logic [7:0] other_regs;              // n0 = 2 N_RB - 4, symbol 0 REGs outside PCFICH
  logic [6:0] third_regs;              // floor(n0 / 3)
  logic [7:0] two_thirds_regs;         // floor(2 n0 / 3)
  logic [4:0] phich_groups;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      bandwidth[b] <= (b == 5) ? (cfg_bw >= 3'd5) : (cfg_bw == 3'(b));
    end
  end

  always_comb begin
    case (1'b1)
      bandwidth[0]: {data_regs, other_regs, third_regs, two_thirds_regs} = {9'd18, 8'd8, 7'd2, 8'd5};
      bandwidth[1]: {data_regs, other_regs, third_regs, two_thirds_regs} = {9'd45, 8'd26, 7'd8, 8'd17};
      bandwidth[2]: {data_regs, other_regs, third_regs, two_thirds_regs} = {9'd75, 8'd46, 7'd15, 8'd30};
      bandwidth[3]: {data_regs, other_regs, third_regs, two_thirds_regs} = {9'd150, 8'd96, 7'd32, 8'd64};
      bandwidth[4]: {data_regs, other_regs, third_regs, two_thirds_regs} = {9'd225, 8'd146, 7'd48, 8'd97};
      default:      {data_regs, other_regs, third_regs, two_thirds_regs} = {9'd300, 8'd196, 7'd65, 8'd130};
    endcase

    // ceil(Ng N_RB / 8) for Ng = 1/6, 1/2, 1 and 2
    case (cfg_ng)
      2'd0:    phich_groups = bandwidth[5] ? 5'd3 : ((bandwidth[3] | bandwidth[4]) ? 5'd2 : 5'd1);
      2'd1:    phich_groups = bandwidth[5] ? 5'd7 : bandwidth[4] ? 5'd5 : bandwidth[3] ? 5'd4 :
                              bandwidth[2] ? 5'd2 : 5'd1;
      2'd2:    phich_groups = bandwidth[5] ? 5'd13 : bandwidth[4] ? 5'd10 : bandwidth[3] ? 5'd7 :
                              bandwidth[2] ? 5'd4 : bandwidth[1] ? 5'd2 : 5'd1;
      default: phich_groups = bandwidth[5] ? 5'd25 : bandwidth[4] ? 5'd19 : bandwidth[3] ? 5'd13 :
                              bandwidth[2] ? 5'd7 : bandwidth[1] ? 5'd4 : 5'd2;
    endcase
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PHICH_DIVIDE,
    WAIT_CFI,
    SIZE,
    QUAD_DIVIDE,
    READY,
    DONE
  } state_t;

  state_t     state;
  logic       divide_start;
  logic       divide_done;
  logic [9:0] divisor;
  logic [8:0] remainder;
  logic       last_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (sf_go) begin
      state <= SETUP;
    end else begin
      case (state)
        SETUP:        state <= PHICH_DIVIDE;
        PHICH_DIVIDE: if (divide_done) state <= WAIT_CFI;
        WAIT_CFI:     if (cfi_valid) state <= SIZE;
        SIZE:         state <= QUAD_DIVIDE;
        QUAD_DIVIDE:  if (divide_done) state <= READY;
        READY:        if (last_done) state <= DONE;
        default: ;
      endcase
    end
  end

  assign deint_ready = (state == READY);
  assign deint_done  = (state == DONE);

  assign divide_start = (state == SETUP) || (state == SIZE);
  assign divisor      = (state == SIZE || state == QUAD_DIVIDE) ? fe_m_quad : {2'b00, other_regs};

  serial_remainder u_remainder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (divide_start),
    .dividend  (cfg_cell_id),
    .divisor   (divisor),
    .done      (divide_done),
    .remainder (remainder)
  );

  // QUADRUPLET COUNT
  // M_quad = n0 - 3 N_group + (L_ctrl - 1) 3 N_RB, with L_ctrl = CFI + 1 at 6 RB
  logic [1:0]  extra_symbols;          // L_ctrl - 1
  logic [4:0]  quad_rows;              // R
  logic [4:0]  quad_nulls;             // N_D
  logic [31:0] null_column;
  logic [8:0]  cell_shift;             // cell_id mod M_quad
  logic        setup_clk;

  assign extra_symbols = (cfg_bw == 3'd0) ? fe_cfi : fe_cfi - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_m_quad <= 10'd0;
      fe_n_cce  <= 7'd0;
    end else if (state == WAIT_CFI && cfi_valid) begin
      fe_m_quad <= 10'(other_regs) - 10'(3 * phich_groups) + 10'(extra_symbols * data_regs);
    end else if (state == SIZE) begin
      fe_n_cce <= 7'(fe_m_quad / 10'd9);
    end
  end

  // Setup results of the subframe
  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (state == SIZE || divide_done),
    .test_enable (scan_en),
    .gclk        (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (state == SIZE) begin
      quad_rows  <= 5'((fe_m_quad + 10'd31) >> 5);
      quad_nulls <= 5'(10'd0 - fe_m_quad);
    end
  end

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      null_column[t] = (COLUMN[t] < quad_nulls);
    end
  end

  always_ff @(posedge setup_clk) begin
    if (state == QUAD_DIVIDE && divide_done) begin
      cell_shift <= remainder;
    end
  end

  // SYMBOL 0 WALK
  // Runs over symbol 0 REGs x in order and tells whether x carries PCFICH or PHICH and
  // how many available REGs lie below it. position[i] = (list index - base_i) mod n0,
  // where the list leaves out the PCFICH REGs and PHICH group m sits at base_i + m.
  typedef struct packed {
    logic [7:0] x;
    logic [7:0] available;
    logic [7:0] position2;
    logic [7:0] position1;
    logic [7:0] position0;
  } walk_t;

  walk_t      walk;
  walk_t      walk_start;
  logic [7:0] start_position [3];

  assign walk_start = {16'd0, start_position[2], start_position[1], start_position[0]};

  function automatic logic walk_pcfich(input walk_t w, input logic [31:0] regs);
    return w.x == regs[7:0] || w.x == regs[15:8] || w.x == regs[23:16] || w.x == regs[31:24];
  endfunction

  function automatic logic walk_reserved(input walk_t w, input logic [31:0] regs, input logic [4:0] groups);
    return walk_pcfich(w, regs) || w.position0 < 8'(groups) || w.position1 < 8'(groups) ||
           w.position2 < 8'(groups);
  endfunction

  function automatic walk_t walk_step(input walk_t w, input logic [31:0] regs, input logic [4:0] groups,
                                      input logic [7:0] list_size);
    walk_t next;
    logic  pcfich;
    pcfich         = walk_pcfich(w, regs);
    next.x         = w.x + 8'd1;
    next.available = w.available + 8'(!walk_reserved(w, regs, groups));
    next.position0 = pcfich ? w.position0 : ((w.position0 == list_size - 8'd1) ? 8'd0 : w.position0 + 8'd1);
    next.position1 = pcfich ? w.position1 : ((w.position1 == list_size - 8'd1) ? 8'd0 : w.position1 + 8'd1);
    next.position2 = pcfich ? w.position2 : ((w.position2 == list_size - 8'd1) ? 8'd0 : w.position2 + 8'd1);
    return next;
  endfunction

  // Bases are (cell_id + floor(i n0 / 3)) mod n0; a walk starts at position -base mod n0.
  always_ff @(posedge setup_clk) begin
    if (state == PHICH_DIVIDE && divide_done) begin
      logic [8:0] base [3];
      base[0] = remainder;
      base[1] = remainder + 9'(third_regs);
      base[2] = remainder + 9'(two_thirds_regs);
      for (int i = 1; i < 3; i++) begin
        if (base[i] >= 9'(other_regs)) begin
          base[i] = base[i] - 9'(other_regs);
        end
      end
      for (int i = 0; i < 3; i++) begin
        start_position[i] <= (base[i] == 9'd0) ? 8'd0 : other_regs - base[i][7:0];
      end
    end
  end

  // REG ORDER
  // Stage A walks symbol 0. A symbol 0 REG g needs the count of available REGs below g.
  // A REG g of symbol l >= 1 starts at k = 4g, so it follows every symbol 0 REG at
  // 6x <= 4g, the REGs below 4g of the other data symbols, and those at 4g of symbols 1
  // to l-1.
  logic       stage_a_valid;
  logic       stage_a_reserved;
  logic       stage_a_last;
  logic [1:0] stage_a_symbol;
  logic [8:0] stage_a_index;
  logic [7:0] stage_a_available;
  logic       stage_a_entry;

  // A REG's LLRs wait here until their read-modify-write, 13 cycles later. REGs come at
  // least 8 cycles apart, so two entries suffice.
  logic [31:0] held_llr [2];
  logic        next_entry;

  // Pipeline clock, stage A to the read-modify-write
  logic        stage_a_load;
  logic        pipe_clk;
  walk_t       walk_origin;
  walk_t       walk_stepped;
  logic        walk_needed;

  assign stage_a_load = reg_valid && state == READY;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      stage_a_valid <= 1'b0;
    end else begin
      stage_a_valid <= stage_a_load;
    end
  end

  always_comb begin
    walk_origin  = (reg_symbol != 2'd0 && reg_index == 9'd0) ? walk_start : walk;
    walk_stepped = walk_step(walk_origin, pcfich_reg, phich_groups, other_regs);
    walk_needed  = (reg_symbol == 2'd0) || (walk_origin.x != 8'((2 * reg_index) / 3 + 1));
  end

  always_ff @(posedge clk) begin
    if (state != READY) begin
      walk <= walk_start;
    end else if (reg_valid) begin
      walk <= walk_needed ? walk_stepped : walk_origin;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stage_a_load) begin
      stage_a_available <= (reg_symbol == 2'd0) ? walk.available :
                           (walk_needed ? walk_stepped.available : walk_origin.available);
      stage_a_reserved  <= (reg_symbol == 2'd0) && walk_reserved(walk, pcfich_reg, phich_groups);
      stage_a_last      <= reg_last;
      stage_a_symbol    <= reg_symbol;
      stage_a_index     <= reg_index;
      stage_a_entry     <= next_entry;

      held_llr[next_entry] <= reg_llr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      next_entry <= 1'b0;
    end else if (stage_a_load) begin
      next_entry <= ~next_entry;
    end
  end

  // Stage B forms m', stage C the interleaver input position (m' + cell_id) mod M_quad
  logic        stage_b_valid;
  logic        stage_b_reserved;
  logic        stage_b_last;
  logic [9:0]  stage_b_order;
  logic        stage_b_entry;
  logic        stage_c_valid;
  logic        stage_c_reserved;
  logic        stage_c_last;
  logic [9:0]  stage_c_position;
  logic        stage_c_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    logic [9:0]  per_symbol;
    logic [10:0] wrapped;

    per_symbol = (stage_a_symbol == 2'd0) ? 10'((3 * stage_a_index + 1) >> 1) : 10'(stage_a_index);
    if (stage_a_valid) begin
      stage_b_order    <= 10'(stage_a_available) + 10'(extra_symbols * per_symbol) +
                          ((stage_a_symbol == 2'd0) ? 10'd0 : 10'(stage_a_symbol - 2'd1));
      stage_b_reserved <= stage_a_reserved;
      stage_b_last     <= stage_a_last;
      stage_b_entry    <= stage_a_entry;
    end

    wrapped = 11'(stage_b_order) + 11'(cell_shift);
    if (stage_b_valid) begin
      stage_c_position <= (wrapped >= 11'(fe_m_quad)) ? 10'(wrapped - 11'(fe_m_quad)) : wrapped[9:0];
      stage_c_reserved <= stage_b_reserved;
      stage_c_last     <= stage_b_last;
      stage_c_entry    <= stage_b_entry;
    end
  end

  // COLUMN SEARCH
  // Output position j lies in the column read at step t, the last t whose count of
  // earlier entries, t R less the null entries of earlier columns, is at most j.
  logic        search_busy;
  logic [2:0]  search_bit;
  logic [4:0]  search_step;
  logic [4:0]  search_before;          // low bits of the entries before the column
  logic [9:0]  search_position;
  logic        search_reserved;
  logic        search_last;
  logic        search_entry;
  logic        search_finish;
  logic        search_done;

  function automatic logic [9:0] entries_before(input logic [4:0] step, input logic [4:0] rows,
                                                input logic [31:0] nulls);
    logic [5:0]  null_count;
    logic [31:0] below;
    below      = nulls & ((32'd1 << step) - 32'd1);
    null_count = 6'd0;
    for (int t = 0; t < 32; t++) begin
      null_count = null_count + 6'(below[t]);
    end
    return 10'(10'(step) * 10'(rows)) - 10'(null_count);
  endfunction

  assign search_finish = search_busy && search_bit == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      search_busy <= 1'b0;
      search_done <= 1'b0;
    end else begin
      search_busy <= stage_c_valid || (search_busy && !search_finish);
      search_done <= search_finish;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (stage_c_valid) begin
      search_bit      <= 3'd4;
      search_step     <= 5'd0;
      search_before   <= 5'd0;
      search_position <= stage_c_position;
      search_reserved <= stage_c_reserved;
      search_last     <= stage_c_last;
      search_entry    <= stage_c_entry;
    end else if (search_busy) begin
      logic [4:0] candidate;
      logic [9:0] earlier;
      candidate = search_step | (5'd1 << search_bit);
      earlier   = entries_before(candidate, quad_rows, null_column);
      if (earlier <= search_position) begin
        search_step   <= candidate;
        search_before <= earlier[4:0];
      end
      search_bit <= search_bit - 3'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && stage_c_valid && search_busy) begin
      $error("reg_deinterleaver: REG arrived while the column search was busy");
    end
  end
`endif

  // QUADRUPLET
  // q = 32 row + column - N_D, where the row counts the null entry at the top of a short
  // column.
  logic        quad_valid;
  logic        quad_reserved;
  logic        quad_last;
  logic [7:0]  quad_word;
  logic [1:0]  quad_slot;
  logic        quad_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= search_done;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (search_done) begin
      logic [4:0] row;
      logic [9:0] quad;
      row  = 5'(search_position[4:0] - search_before) + 5'(null_column[search_step]);
      quad = {row, COLUMN[search_step]} - 10'(quad_nulls);
      quad_word     <= quad[9:2];
      quad_slot     <= quad[1:0];
      quad_reserved <= search_reserved;
      quad_last     <= search_last;
      quad_entry    <= search_entry;
    end
  end

  // READ-MODIFY-WRITE
  // The store has no bit mask, so a REG's 32 bits are merged into the word read back.
  // The last word written is kept in the write data register; a read of that address
  // takes it from there in case the write has not reached the macro.
  logic         rmw_read;
  logic [2:0]   rmw_wait;
  logic         rmw_write;
  logic         rmw_last;
  logic [7:0]   rmw_word;
  logic [1:0]   rmw_slot;
  logic         rmw_entry;
  logic         forward_valid;
  logic [7:0]   forward_word;
  logic [127:0] merged;

  assign rmw_read  = quad_valid && !quad_reserved;
  assign rmw_write = rmw_wait[2];

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (stage_a_load || stage_a_valid || stage_b_valid || stage_c_valid || search_busy ||
                  search_done || quad_valid || rmw_write),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      rmw_wait  <= 3'b000;
      last_done <= 1'b0;
    end else begin
      rmw_wait  <= {rmw_wait[1:0], rmw_read};
      last_done <= (quad_valid && quad_reserved && quad_last) || (rmw_write && rmw_last);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (quad_valid) begin
      rmw_word  <= quad_word;
      rmw_slot  <= quad_slot;
      rmw_entry <= quad_entry;
      rmw_last  <= quad_last;
    end
  end

  always_comb begin
    merged = (forward_valid && forward_word == rmw_word) ? fe_llr_wdata : llr_rdata;
    // Decoded slot enables rather than a variable part-select, which a netlist writer can emit
    // with a negative base that some simulators wrap to slot 0.
    for (int s = 0; s < 4; s++) begin
      if (rmw_slot == 2'(s)) begin
        merged[32 * s +: 32] = held_llr[rmw_entry];
      end
    end
  end

  // STORE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_llr_ce <= 1'b0;
      fe_llr_we <= 1'b0;
    end else if (rmw_read || rmw_write) begin
      fe_llr_ce <= 1'b1;
      fe_llr_we <= rmw_write;
    end else begin
      fe_llr_ce <= desc_llr_ce;
      fe_llr_we <= desc_llr_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_read) begin
      fe_llr_addr <= quad_word;
    end else if (rmw_write) begin
      fe_llr_addr <= rmw_word;
    end else if (desc_llr_ce) begin
      fe_llr_addr <= desc_llr_addr;
    end
  end

  // Write data of the REG path and of the descrambling pass
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (!rmw_read && (rmw_write || (desc_llr_ce && desc_llr_we))),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    fe_llr_wdata <= rmw_write ? merged : desc_llr_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      forward_valid <= 1'b0;
    end else if (rmw_write) begin
      forward_valid <= 1'b1;
    end else if (desc_llr_ce && desc_llr_we) begin
      forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rmw_write) begin
      forward_word <= rmw_word;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && desc_llr_ce && (rmw_read || rmw_write)) begin
      $error("reg_deinterleaver: descrambler request met a REG access");
    end
  end
`endif

endmodule
