// Configuration ring node holding the shadow register set.
module config_ring (
  input  logic        ring_clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  output logic [49:0] shadow,          // {sleep_enable, cell_id, bandwidth, ng, rnti, size_a, size_b, llr_shift}
  output logic        apply_start,     // host apply, loads the transfer register
  output logic        reapply_start,   // resends the transfer register as it stands
  input  logic        apply_idle,
  input  logic        configured
);

  // REGISTER MAP
  localparam logic [6:0] ADDR_CELL_ID_LO = 7'h00;
  localparam logic [6:0] ADDR_CELL_ID_HI = 7'h01;
  localparam logic [6:0] ADDR_BANDWIDTH  = 7'h02;
  localparam logic [6:0] ADDR_PHICH_NG   = 7'h03;
  localparam logic [6:0] ADDR_RNTI_LO    = 7'h04;
  localparam logic [6:0] ADDR_RNTI_HI    = 7'h05;
  localparam logic [6:0] ADDR_DCI_SIZE_A = 7'h06;
  localparam logic [6:0] ADDR_DCI_SIZE_B = 7'h07;
  localparam logic [6:0] ADDR_LLR_SHIFT  = 7'h08;
  localparam logic [6:0] ADDR_CONTROL    = 7'h09;
  localparam logic [6:0] ADDR_ID         = 7'h0A;
  localparam logic [6:0] ADDR_SLEEP_CTRL = 7'h0B;

  localparam logic [7:0] BLOCK_ID = 8'h49;

  // FRAME STATE
  logic       frame_open;
  logic [1:0] byte_count;     // index of the next byte, 3 once past the data byte
  logic       addressed;
  logic       write_frame;
  logic [6:0] address;

  logic       take_header;
  logic       take_byte;
  logic       header_here;
  logic       execute_read;
  logic       execute_write;

  assign take_header   = ring_in_valid & ring_in_first;
  assign take_byte     = ring_in_valid & ~ring_in_first & frame_open;
  assign header_here   = ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);
  assign execute_read  = take_byte & (byte_count == 2'd2) & addressed & ~write_frame;
  assign execute_write = take_byte & (byte_count == 2'd2) & addressed & write_frame;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      byte_count <= 2'd0;
    end else if (take_header) begin
      frame_open <= 1'b1;
      byte_count <= 2'd1;
    end else if (take_byte && byte_count != 2'd3) begin
      byte_count <= byte_count + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      addressed <= header_here;
    end

    if (take_byte && byte_count == 2'd1) begin
      write_frame <= ring_in_data[7];
      address     <= ring_in_data[6:0];
    end
  end

  // SHADOW REGISTERS
  logic [8:0]  cell_id;
  logic [2:0]  bandwidth;
  logic [1:0]  phich_ng;
  logic [15:0] rnti;
  logic [6:0]  dci_size_a;
  logic [6:0]  dci_size_b;
  logic [4:0]  llr_shift;
  logic        sleep_enable;

  logic        bandwidth_legal;
  logic        dci_size_legal;

  assign bandwidth_legal = ring_in_data <= 8'd5;
  assign dci_size_legal  = ring_in_data >= 8'd12 && ring_in_data <= 8'd64;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      cell_id    <= 9'd0;
      bandwidth  <= 3'd5;
      phich_ng   <= 2'd0;
      rnti       <= 16'h0001;
      dci_size_a <= 7'd27;
      dci_size_b <= 7'd31;
      llr_shift  <= 5'd22;
      sleep_enable <= 1'b1;
    end else if (execute_write) begin
      case (address)
        ADDR_CELL_ID_LO: cell_id[7:0] <= ring_in_data;
        ADDR_CELL_ID_HI: cell_id[8] <= ring_in_data[0];
        ADDR_BANDWIDTH:  if (bandwidth_legal) bandwidth <= ring_in_data[2:0];
        ADDR_PHICH_NG:   phich_ng <= ring_in_data[1:0];
        ADDR_RNTI_LO:    rnti[7:0] <= ring_in_data;
        ADDR_RNTI_HI:    rnti[15:8] <= ring_in_data;
        ADDR_DCI_SIZE_A: if (dci_size_legal) dci_size_a <= ring_in_data[6:0];
        ADDR_DCI_SIZE_B: if (dci_size_legal) dci_size_b <= ring_in_data[6:0];
        ADDR_LLR_SHIFT:  llr_shift <= ring_in_data[4:0];
        ADDR_SLEEP_CTRL: sleep_enable <= ring_in_data[0];
        default: ;
      endcase
    end
  end

  assign shadow = {sleep_enable, cell_id, bandwidth, phich_ng, rnti, dci_size_a, dci_size_b, llr_shift};

  // APPLY REQUEST
  logic host_apply;
  logic apply_waiting;
  logic applied;
  logic apply_busy;

  assign host_apply = execute_write & (address == ADDR_CONTROL) & ring_in_data[0];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      apply_waiting <= 1'b0;
      applied       <= 1'b0;
    end else begin
      if (host_apply) begin
        apply_waiting <= 1'b1;
      end else if (apply_start) begin
        apply_waiting <= 1'b0;
      end

      if (host_apply) begin
        applied <= 1'b1;
      end
    end
  end

  // A clk-side reset re-sends the set of the last host apply. Reloading from the shadow here
  // would send registers that the host has written but not yet applied.
  assign apply_start   = apply_idle & apply_waiting;
  assign reapply_start = apply_idle & ~apply_waiting & applied & ~configured;
  assign apply_busy    = apply_waiting | ~apply_idle;

  // READ BACK
  logic [7:0] read_value;

  always_comb begin
    case (address)
      ADDR_CELL_ID_LO: read_value = cell_id[7:0];
      ADDR_CELL_ID_HI: read_value = {7'd0, cell_id[8]};
      ADDR_BANDWIDTH:  read_value = {5'd0, bandwidth};
      ADDR_PHICH_NG:   read_value = {6'd0, phich_ng};
      ADDR_RNTI_LO:    read_value = rnti[7:0];
      ADDR_RNTI_HI:    read_value = rnti[15:8];
      ADDR_DCI_SIZE_A: read_value = {1'b0, dci_size_a};
      ADDR_DCI_SIZE_B: read_value = {1'b0, dci_size_b};
      ADDR_LLR_SHIFT:  read_value = {3'd0, llr_shift};
      ADDR_CONTROL:    read_value = {6'd0, configured, apply_busy};
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_SLEEP_CTRL: read_value = {7'd0, sleep_enable};
      default:         read_value = 8'd0;
    endcase
  end

  // FORWARDING
  logic [7:0] header_edit;
  logic [7:0] out_data;

  always_comb begin
    if (ring_in_data[7]) begin
      header_edit = ring_in_data;
    end else if (header_here) begin
      header_edit = 8'h80;
    end else begin
      header_edit = {1'b0, ring_in_data[6:0] - 7'd1};
    end
  end

  always_comb begin
    if (take_header) begin
      out_data = header_edit;
    end else if (execute_read) begin
      out_data = read_value;
    end else begin
      out_data = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= take_header | take_byte;
      ring_out_first <= take_header;
      if (take_header || take_byte) begin
        ring_out_data <= out_data;
      end
    end
  end

endmodule
