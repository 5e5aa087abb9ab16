// De-rate-matcher that sums a candidate's LLRs into its soft buffer and serves the engine.
module rate_dematcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sf_go,

  input  logic         fill_start,
  input  logic [6:0]   fill_cce,
  input  logic [1:0]   fill_level,
  input  logic [6:0]   fill_k,
  output logic         empty,
  output logic         full,

  output logic         llr_request,
  output logic [7:0]   llr_address,
  input  logic         llr_grant,
  input  logic [127:0] llr_rdata,

  input  logic         soft_read,
  input  logic [6:0]   soft_index,
  input  logic         soft_last,
  output logic         soft_valid,
  output logic [4:0]   soft_x0,
  output logic [4:0]   soft_x1,
  output logic [4:0]   soft_x2
);

  // The buffer holds the non-NULL entries of the circular buffer w in their order, stream s
  // at cells 80s .. 80s+K-1, so LLR e(j) goes to the next of these cells, circularly. Cell
  // 8g + b sits in group g, slot b, and slot b is the only lane that writes it. Stream s,
  // bit i is found again through its column, at the same cell of every stream.
  localparam logic [4:0] PERMUTATION [32] = '{
    5'd1, 5'd17, 5'd9,  5'd25, 5'd5, 5'd21, 5'd13, 5'd29,
    5'd3, 5'd19, 5'd11, 5'd27, 5'd7, 5'd23, 5'd15, 5'd31,
    5'd0, 5'd16, 5'd8,  5'd24, 5'd4, 5'd20, 5'd12, 5'd28,
    5'd2, 5'd18, 5'd10, 5'd26, 5'd6, 5'd22, 5'd14, 5'd30
  };

  localparam logic [4:0] COLUMN_OF [32] = '{
    5'd16, 5'd0, 5'd24, 5'd8,  5'd20, 5'd4, 5'd28, 5'd12,
    5'd18, 5'd2, 5'd26, 5'd10, 5'd22, 5'd6, 5'd30, 5'd14,
    5'd17, 5'd1, 5'd25, 5'd9,  5'd21, 5'd5, 5'd29, 5'd13,
    5'd19, 5'd3, 5'd27, 5'd11, 5'd23, 5'd7, 5'd31, 5'd15
  };

  localparam int GROUPS = 30;

  typedef enum logic [1:0] {
    EMPTY,
    FILL,
    FULL,
    READ
  } state_t;

  state_t state;
  logic   fill_done;
  logic   read_done;

  assign empty = (state == EMPTY);
  assign full  = (state == FULL);

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      state <= EMPTY;
    end else begin
      case (state)
        EMPTY:   if (fill_start) state <= FILL;
        FILL:    if (fill_done) state <= FULL;
        FULL:    if (soft_read) state <= READ;
        READ:    if (read_done) state <= EMPTY;
        default: state <= EMPTY;
      endcase
    end
  end

  // CANDIDATE GEOMETRY
  logic [6:0]  k_bits;
  logic [1:0]  rows;
  logic [4:0]  dummies;
  logic [31:0] null_column;

  always_ff @(posedge clk) begin
    if (state == EMPTY && fill_start) begin
      k_bits  <= fill_k;
      rows    <= 2'((7'(fill_k) + 7'd31) >> 5);
      dummies <= 5'(7'd0 - fill_k);
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 32; column++) begin
      null_column[column] <= (PERMUTATION[column] < dummies);
    end
  end

  // WORD FETCH
  // A granted request returns its word on llr_rdata three cycles later, for one cycle only,
  // so it is copied into a two-word queue.
  logic [7:0]         fetch_address;
  logic [4:0]         fetch_left;
  logic [2:0]         in_flight;
  logic [1:0][127:0]  word_queue;
  logic               queue_head;
  logic [1:0]         queue_count;
  logic               word_pop;
  logic [2:0]         outstanding;
  logic               word_clk;

  assign outstanding = 3'(queue_count) + 3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2]);
  assign llr_request = (state == FILL) & (fetch_left != 5'd0) & (outstanding < 3'd2);
  assign llr_address = fetch_address;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[1:0], llr_request & llr_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (state == EMPTY && fill_start) begin
      fetch_address <= {fill_cce, 1'b0} + 8'(fill_cce[6:2]);
      fetch_left    <= 5'((7'(fill_cce[1:0]) + (7'd9 << fill_level) + 7'd3) >> 2);
    end else if (llr_request && llr_grant) begin
      fetch_address <= fetch_address + 8'd1;
      fetch_left    <= fetch_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go || (state == EMPTY)) begin
      queue_head  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(in_flight[2]) - 2'(word_pop);
      if (word_pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_flight[2]),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_queue[queue_head ^ queue_count[0]] <= llr_rdata;
  end

  // CHUNK SPLIT
  // Chunks are 8 LLRs. A chunk that crosses the end of a stream is taken in two cycles, the
  // part in the next stream in the second.
  logic [1:0]  chunk_select;
  logic [6:0]  chunks_left;
  logic [7:0]  position;
  logic [1:0]  stream;
  logic [2:0]  lane_start;
  logic        clearing;

  logic [31:0] chunk;
  logic [3:0]  lanes_left;
  logic [7:0]  stream_end;
  logic [7:0]  next_stream;
  logic [7:0]  room;
  logic        chunk_take;
  logic        chunk_whole;
  logic [3:0]  lane_count;
  logic        fill_begin;
  logic        chunk_step;
  logic        chunk_clk;

  assign chunk       = word_queue[queue_head][32*chunk_select +: 32];
  assign lanes_left  = 4'd8 - 4'(lane_start);
  assign stream_end  = 8'd80 * 8'(stream) + 8'(k_bits);
  assign next_stream = (stream == 2'd2) ? 8'd0 : 8'd80 * 8'(stream) + 8'd80;
  assign room        = stream_end - position;
  assign chunk_take  = (state == FILL) & ~clearing & (queue_count != 2'd0) & (chunks_left != 7'd0);
  assign chunk_whole = (8'(lanes_left) <= room);
  assign lane_count  = chunk_whole ? lanes_left : room[3:0];
  assign word_pop    = chunk_take & chunk_whole & ((chunk_select == 2'd3) | (chunks_left == 7'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      clearing <= 1'b0;
    end else begin
      clearing <= (state == EMPTY) & fill_start;
    end
  end

  assign fill_begin = (state == EMPTY) & fill_start;
  assign chunk_step = fill_begin | chunk_take;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_step),
    .test_enable (scan_en),
    .gclk        (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    if (fill_begin) begin
      chunk_select <= fill_cce[1:0];
      chunks_left  <= 7'd9 << fill_level;
      position     <= '0;
      stream       <= '0;
      lane_start   <= '0;
    end else begin
      if (chunk_whole) begin
        chunk_select <= chunk_select + 2'd1;
        chunks_left  <= chunks_left - 7'd1;
        lane_start   <= '0;
      end else begin
        lane_start <= lane_start + room[2:0];
      end
      if (8'(lanes_left) >= room) begin
        position <= next_stream;
        stream   <= (stream == 2'd2) ? 2'd0 : stream + 2'd1;
      end else begin
        position <= position + 8'(lanes_left);
      end
    end
  end

  // LANE ROTATION
  logic        rotate_valid;
  logic        rotate_last;
  logic [31:0] rotate_chunk;
  logic [7:0]  rotate_position;
  logic [2:0]  rotate_lane_start;
  logic [3:0]  rotate_count;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      rotate_valid <= 1'b0;
      rotate_last  <= 1'b0;
    end else begin
      rotate_valid <= chunk_take;
      rotate_last  <= chunk_take & chunk_whole & (chunks_left == 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    rotate_chunk      <= chunk;
    rotate_position   <= position;
    rotate_lane_start <= lane_start;
    rotate_count      <= lane_count;
  end

  logic [7:0]       slot_active;
  logic [7:0][4:0]  slot_group;
  logic [7:0][3:0]  slot_value;
  logic             slot_last;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] offset;
      logic [2:0] lane;
      offset = 3'(slot) - rotate_position[2:0];
      lane   = rotate_lane_start + offset;
      slot_active[slot] <= rotate_valid & (4'(offset) < rotate_count);
      slot_group[slot]  <= rotate_position[7:3] + 5'(3'(slot) < rotate_position[2:0]);
      slot_value[slot]  <= rotate_chunk[4*lane +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      slot_last <= 1'b0;
    end else begin
      slot_last <= rotate_valid & rotate_last;
    end
  end

  // SOFT BUFFER
  // Each slot reads its cell on one edge and writes the sum on the next. A cell comes round
  // again only after all 3K cells of the candidate, at least ten cycles later, so the
  // read never misses a pending write.
  logic                        buffer_clk;
  logic [GROUPS-1:0][7:0][5:0] soft_buffer;
  logic [7:0]                  write_active;
  logic [7:0][4:0]             write_group;
  logic [7:0][3:0]             write_value;
  logic [7:0][5:0]             write_old;
  logic                        write_last;
  logic [7:0][5:0]             write_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      write_active <= '0;
      write_last   <= 1'b0;
    end else begin
      write_active <= slot_active;
      write_last   <= slot_last;
    end
  end

  // A slot outside the chunk can point one group past the last, at the end of stream 2 or
  // before the first load of position. It is never written back, and the bound reads it as 0.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      write_old[slot] <= (slot_group[slot] < 5'(GROUPS)) ? soft_buffer[slot_group[slot]][slot] : '0;
    end
    write_group <= slot_group;
    write_value <= slot_value;
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (clearing | (|write_active)),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic signed [6:0] total;
      total = 7'(signed'(write_old[slot])) + 7'(signed'(write_value[slot]));
      if (total > 7'sd31) begin
        write_sum[slot] = 6'sd31;
      end else if (total < -7'sd31) begin
        write_sum[slot] = -6'sd31;
      end else begin
        write_sum[slot] = 6'(total);
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (clearing) begin
          soft_buffer[group][slot] <= '0;
        end else if (write_active[slot] && write_group[slot] == 5'(group)) begin
          soft_buffer[group][slot] <= write_sum[slot];
        end
      end
    end
  end

  assign fill_done = write_last;

  // READ ADDRESS
  // Bit i of a stream is y = i + N_D of the sub-block matrix, in column c = PERMUTATION^-1
  // (y mod 32) and row y div 32. Its rank among the stream's non-NULL entries is
  // c*R + row less the NULL columns up to and including c.
  logic       address_valid;
  logic       address_last;
  logic [4:0] address_column;
  logic [1:0] address_row;

  always_ff @(posedge clk) begin
    logic [6:0] y;
    y = soft_index + 7'(dummies);
    address_column <= COLUMN_OF[y[4:0]];
    address_row    <= y[6:5];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      address_valid <= 1'b0;
      address_last  <= 1'b0;
    end else begin
      address_valid <= soft_read;
      address_last  <= soft_last;
    end
  end

  logic       rank_valid;
  logic       rank_last;
  logic [6:0] rank_base;
  logic [4:0] rank_nulls;

  always_ff @(posedge clk) begin
    logic [31:0] counted;
    logic [5:0]  nulls;
    counted = null_column & ((32'd2 << address_column) - 32'd1);
    nulls   = '0;
    for (int column = 0; column < 32; column++) begin
      nulls = nulls + 6'(counted[column]);
    end
    rank_nulls <= nulls[4:0];
    case (rows)
      2'd1:    rank_base <= 7'(address_column) + 7'(address_row);
      2'd2:    rank_base <= 7'({address_column, 1'b0}) + 7'(address_row);
      default: rank_base <= 7'(address_column) + 7'({address_column, 1'b0}) + 7'(address_row);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      rank_valid <= 1'b0;
      rank_last  <= 1'b0;
    end else begin
      rank_valid <= address_valid;
      rank_last  <= address_last;
    end
  end

  logic       select_valid;
  logic       select_last;
  logic [6:0] select_rank;

  always_ff @(posedge clk) begin
    select_rank <= rank_base - 7'(rank_nulls);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= rank_valid;
      select_last  <= rank_last;
    end
  end

  // SOFT VALUES
  logic [8*GROUPS-1:0][5:0] cell_flat;
  logic [79:0][5:0]          stream_cell [3];
  logic [2:0][5:0]           rank_value;

  assign cell_flat = soft_buffer;

  for (genvar s = 0; s < 3; s++) begin : g_stream
    assign stream_cell[s] = cell_flat[80*s +: 80];
  end

  function automatic logic [4:0] clip(input logic signed [5:0] value);
    if (value > 6'sd12) begin
      return 5'sd12;
    end
    if (value < -6'sd12) begin
      return -5'sd12;
    end
    return value[4:0];
  endfunction

  // A read of bit i < K has a rank below K, at most 80. Only cycles without a read, such as
  // those before the first candidate, can pass the end, and they read 0 there.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      rank_value[s] = (select_rank < 7'd80) ? stream_cell[s][select_rank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    soft_x0 <= clip(rank_value[0]);
    soft_x1 <= clip(rank_value[1]);
    soft_x2 <= clip(rank_value[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sf_go) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= select_valid;
    end
  end

  assign read_done = select_valid & select_last;

endmodule
