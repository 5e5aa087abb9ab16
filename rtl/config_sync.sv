// Four-phase apply handshake that moves the shadow set into the clk domain.
module config_sync #(
  parameter int WIDTH = 49
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] shadow,
  input  logic             apply_start,      // only while apply_idle
  input  logic             reapply_start,    // only while apply_idle
  output logic             apply_idle,
  output logic             configured_ring,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             activate,
  output logic             pending_valid,
  output logic             active_valid,
  output logic [WIDTH-1:0] active
);

  logic             req;
  logic             ack;
  logic             configured;
  logic [WIDTH-1:0] transfer;

  // RING DOMAIN
  logic ack_ring;

  sync_cell u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_ring)
  );

  sync_cell u_configured_sync (
    .clk      (ring_clk),
    .data_in  (configured),
    .data_out (configured_ring)
  );

  assign apply_idle = ~req & ~ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if ((apply_start || reapply_start) && apply_idle) begin
      req <= 1'b1;
    end else if (ack_ring) begin
      req <= 1'b0;
    end
  end

  // Not reset, so a ring reset never changes it under a copy. It holds from req rising
  // until ack is seen low, and only the req synchronizer qualifies its path to the clk domain.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && apply_start && apply_idle) begin
      transfer <= shadow;
    end
  end

  // CLK DOMAIN
  logic             req_clk;
  logic             copy;
  logic [WIDTH-1:0] pending;

  sync_cell u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_clk)
  );

  // Right after a clk reset the synchronizer can still show a request that the ring side
  // has already dropped. The copy then repeats a held transfer set, and the ack pulse ends
  // within three clk cycles, before the ring side can start another request.
  assign copy = rst_n & req_clk & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack           <= 1'b0;
      configured    <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (copy) begin
        ack <= 1'b1;
      end else if (!req_clk) begin
        ack <= 1'b0;
      end

      if (copy) begin
        configured <= 1'b1;
      end

      if (copy) begin
        pending_valid <= 1'b1;
      end else if (activate) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      pending <= transfer;
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active       <= '0;
    end else if (activate && pending_valid) begin
      active_valid <= 1'b1;
      active       <= pending;
    end
  end

endmodule
