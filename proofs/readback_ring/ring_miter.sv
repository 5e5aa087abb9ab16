// The configuration ring node of release 2.0 and of release 2.1 from one state with the same inputs.
module readback_miter (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_in_valid,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,
  input  logic       apply_idle,
  input  logic       configured
);

  localparam logic [6:0] ADDR_CONTROL = 7'h09;
  localparam logic [6:0] ADDR_ID      = 7'h0A;

  // NODES
  logic        valid_20;
  logic        first_20;
  logic [7:0]  data_20;
  logic [49:0] shadow_20;
  logic        apply_start_20;
  logic        reapply_start_20;

  logic        valid_21;
  logic        first_21;
  logic [7:0]  data_21;
  logic [49:0] shadow_21;
  logic        apply_start_21;
  logic        reapply_start_21;

  config_ring_release20 u_release20 (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (valid_20),
    .ring_out_first (first_20),
    .ring_out_data  (data_20),
    .shadow         (shadow_20),
    .apply_start    (apply_start_20),
    .reapply_start  (reapply_start_20),
    .apply_idle     (apply_idle),
    .configured     (configured)
  );

  config_ring_release21 u_release21 (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (valid_21),
    .ring_out_first (first_21),
    .ring_out_data  (data_21),
    .shadow         (shadow_21),
    .apply_start    (apply_start_21),
    .reapply_start  (reapply_start_21),
    .apply_idle     (apply_idle),
    .configured     (configured)
  );

  // STATE
  // Every register of the node but ring_out_data, which is compared under the exemption below.
  // The shadow registers are the output shadow.
  logic [65:0] state_20;
  logic [65:0] state_21;

  assign state_20 = {u_release20.frame_open, u_release20.byte_count, u_release20.addressed, u_release20.write_frame,
                     u_release20.address, shadow_20, u_release20.apply_waiting, u_release20.applied, valid_20, first_20};
  assign state_21 = {u_release21.frame_open, u_release21.byte_count, u_release21.addressed, u_release21.write_frame,
                     u_release21.address, shadow_21, u_release21.apply_waiting, u_release21.applied, valid_21, first_21};

  // ANSWER ON THE PORT
  // ring_out_data holds the byte last forwarded, so the kind of that byte is kept until the
  // next one, with the apply bits of the cycle in which the read executed.
  localparam logic [1:0] HELD_OTHER   = 2'd0;
  localparam logic [1:0] HELD_CONTROL = 2'd1;
  localparam logic [1:0] HELD_ID      = 2'd2;

  logic       started = 1'b0;
  logic [1:0] held = HELD_OTHER;
  logic [1:0] held_control;

  always @(posedge ring_clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      held <= HELD_OTHER;
    end else if (u_release20.take_header || u_release20.take_byte) begin
      held <= HELD_OTHER;
      if (u_release20.execute_read && u_release20.address == ADDR_CONTROL)
        held <= HELD_CONTROL;
      if (u_release20.execute_read && u_release20.address == ADDR_ID)
        held <= HELD_ID;
      held_control <= {u_release20.applied, u_release20.apply_waiting};
    end
  end

  // PROPERTIES
  always @(*) begin
    if (!started) begin
      assume (state_21 == state_20);
      assume (data_21 == data_20);
    end

    assert (state_21 == state_20);
    assert (shadow_21 == shadow_20);
    assert (apply_start_21 == apply_start_20);
    assert (reapply_start_21 == reapply_start_20);
    assert (valid_21 == valid_20 && first_21 == first_20);

    case (held)
      HELD_CONTROL: begin
        assert (data_20[3:2] == 2'b00);
        assert (data_21 == {data_20[7:4], held_control, data_20[1:0]});
      end
      HELD_ID: begin
        assert (data_20 == 8'h49);
        assert (data_21 == 8'h4A);
      end
      default: assert (data_21 == data_20);
    endcase

    cover (held == HELD_CONTROL && valid_20 && data_21 != data_20);
    cover (held == HELD_ID && valid_20 && data_21 != data_20);
  end

endmodule
