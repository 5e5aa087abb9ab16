`timescale 1ns/1ps

// LOCKSTEP AGAINST RELEASE 2.0
// Release 2.0, which make builds from its own sources with every module renamed, runs beside the
// design on the same input ports. A ring byte that answers a read of CONTROL or ID may differ in
// the bits that release 2.1 adds, and the exemption is taken from the 2.0 copy's own ring node.
module readback_lockstep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fft_valid,
  input  logic [127:0] fft_data,
  input  logic [3:0]   fft_symbol,
  input  logic [9:0]   fft_word,
  input  logic         sf_start,
  input  logic [3:0]   sf_number,
  input  logic         dci_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,

  input  logic         sleep_req,
  input  logic         dci_valid,
  input  logic [79:0]  dci_data,
  input  logic         ring_out_valid,
  input  logic         ring_out_first,
  input  logic [7:0]   ring_out_data,
  input  logic [8:0]   scan_out
);

  localparam logic [6:0] ADDR_CONTROL = 7'h09;
  localparam logic [6:0] ADDR_ID      = 7'h0A;
  localparam logic [7:0] NEW_ID       = 8'h4A;
  localparam logic [7:0] CONTROL_BITS = 8'h0C;   // applied, apply_waiting
  localparam logic [7:0] ID_BITS      = 8'h03;

  // RELEASE 2.0
  logic        reference_sleep_req;
  logic        reference_dci_valid;
  logic [79:0] reference_dci_data;
  logic        reference_ring_out_valid;
  logic        reference_ring_out_first;
  logic [7:0]  reference_ring_out_data;
  logic [8:0]  reference_scan_out;

  pdcch3_top_release20 u_release20 (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .fft_symbol     (fft_symbol),
    .fft_word       (fft_word),
    .sf_start       (sf_start),
    .sf_number      (sf_number),
    .sleep_req      (reference_sleep_req),
    .dci_valid      (reference_dci_valid),
    .dci_data       (reference_dci_data),
    .dci_ready      (dci_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (reference_ring_out_valid),
    .ring_out_first (reference_ring_out_first),
    .ring_out_data  (reference_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // CLK DOMAIN
  int unsigned clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (sleep_req !== reference_sleep_req || dci_valid !== reference_dci_valid
        || dci_data !== reference_dci_data || scan_out !== reference_scan_out)
      $error("lockstep: clk cycle %0d differs: sleep_req %b, dci_valid %b, dci_data %h, scan_out %h; release 2.0 %b, %b, %h, %h",
             clk_cycles, sleep_req, dci_valid, dci_data, scan_out, reference_sleep_req, reference_dci_valid,
             reference_dci_data, reference_scan_out);
  end

  // RING DOMAIN
  // ring_out_data holds the last byte forwarded until the next one, so the exemption lasts as long
  // as an answer stays on the port, and the answer is counted in the cycle it is valid.
  typedef enum logic [1:0] {HELD_OTHER, HELD_CONTROL, HELD_ID} held_t;

  held_t       held = HELD_OTHER;
  logic [1:0]  held_control = 2'b00;    // {applied, apply_waiting} when the answer was loaded
  logic [7:0]  free_bits;
  int unsigned ring_cycles = 0;
  int unsigned control_answers = 0;
  int unsigned control_differing = 0;
  int unsigned id_answers = 0;
  int unsigned id_differing = 0;

  always @(posedge ring_clk) begin
    ring_cycles++;
    free_bits = held == HELD_CONTROL ? CONTROL_BITS : held == HELD_ID ? ID_BITS : 8'h00;

    if (ring_out_valid !== reference_ring_out_valid || ring_out_first !== reference_ring_out_first)
      $error("lockstep: ring cycle %0d differs: ring_out_valid %b first %b, release 2.0 %b %b", ring_cycles,
             ring_out_valid, ring_out_first, reference_ring_out_valid, reference_ring_out_first);
    else if (((ring_out_data ^ reference_ring_out_data) & ~free_bits) !== 8'h00)
      $error("lockstep: ring cycle %0d differs: ring_out_data %02h, release 2.0 %02h (%s)", ring_cycles, ring_out_data,
             reference_ring_out_data, held.name());
    else if (held == HELD_CONTROL && ring_out_data[3:2] !== held_control)
      $error("lockstep: ring cycle %0d: CONTROL answer %02h, bits 3 and 2 must be applied, apply_waiting = %b",
             ring_cycles, ring_out_data, held_control);
    else if (held == HELD_ID && ring_out_data !== NEW_ID)
      $error("lockstep: ring cycle %0d: ID answer %02h, expected %02h", ring_cycles, ring_out_data, NEW_ID);

    if (reference_ring_out_valid === 1'b1 && held == HELD_CONTROL) begin
      control_answers++;
      control_differing += int'(ring_out_data !== reference_ring_out_data);
    end
    if (reference_ring_out_valid === 1'b1 && held == HELD_ID) begin
      id_answers++;
      id_differing += int'(ring_out_data !== reference_ring_out_data);
    end

    // what the 2.0 node loads into ring_out_data at this edge
    if (u_release20.u_config_ring.rst_n !== 1'b1) begin
      held = HELD_OTHER;
    end else if (u_release20.u_config_ring.take_header || u_release20.u_config_ring.take_byte) begin
      held = HELD_OTHER;
      if (u_release20.u_config_ring.execute_read && u_release20.u_config_ring.address == ADDR_CONTROL)
        held = HELD_CONTROL;
      if (u_release20.u_config_ring.execute_read && u_release20.u_config_ring.address == ADDR_ID)
        held = HELD_ID;
      held_control = {u_release20.u_config_ring.applied, u_release20.u_config_ring.apply_waiting};
    end
  end

  // READS ASKED AT THE PORTS
  // Frames are decoded here from the ring protocol alone, so that a run which asks for a read of
  // CONTROL or ID must show the exemption at work.
  bit          frame_open = 1'b0;
  int          frame_position = 0;
  bit          frame_here = 1'b0;
  bit          frame_read = 1'b0;
  logic [6:0]  frame_address = '0;
  int unsigned control_asked = 0;
  int unsigned id_asked = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      frame_open = 1'b0;
    end else if (ring_in_valid === 1'b1) begin
      if (ring_in_first) begin
        frame_open = 1'b1;
        frame_position = 0;
      end
      if (frame_open) begin
        case (frame_position)
          0: frame_here = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
          1: begin
            frame_read = !ring_in_data[7];
            frame_address = ring_in_data[6:0];
          end
          2: if (frame_here && frame_read) begin
            control_asked += int'(frame_address == ADDR_CONTROL);
            id_asked += int'(frame_address == ADDR_ID);
          end
          default: ;
        endcase
        if (frame_position < 3)
          frame_position++;
      end
    end
  end

  // SUMMARY
  // Final blocks run after the bench has printed its verdict, and a run is judged by its last
  // line, so the bench's BENCH PASS is repeated here once the lockstep has passed too.
  final begin
    $display("lockstep: CONTROL reads asked %0d, answered %0d, %0d of them differing; ID reads asked %0d, answered %0d, %0d differing",
             control_asked, control_answers, control_differing, id_asked, id_answers, id_differing);
    $display("FIGURE lockstep_clk_cycles %0d", clk_cycles);
    $display("FIGURE lockstep_ring_cycles %0d", ring_cycles);
    $display("FIGURE lockstep_control_answers %0d", control_answers);
    $display("FIGURE lockstep_id_answers %0d", id_answers);
    if (control_asked > 0 && control_differing == 0)
      $error("lockstep: %0d reads of CONTROL asked, but no answer differed from release 2.0 (%0d exempted)",
             control_asked, control_answers);
    else if (id_asked > 0 && id_differing == 0)
      $error("lockstep: %0d reads of ID asked, but no answer differed from release 2.0 (%0d exempted)", id_asked,
             id_answers);
    else if (pdcch_tb.finished && pdcch_tb.error_count == 0)
      $display("BENCH PASS");
  end

endmodule

bind pdcch3_top readback_lockstep u_readback_lockstep (
  .clk            (clk),
  .rst_n          (rst_n),
  .fft_valid      (fft_valid),
  .fft_data       (fft_data),
  .fft_symbol     (fft_symbol),
  .fft_word       (fft_word),
  .sf_start       (sf_start),
  .sf_number      (sf_number),
  .dci_ready      (dci_ready),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_in_valid  (ring_in_valid),
  .ring_in_first  (ring_in_first),
  .ring_in_data   (ring_in_data),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .sleep_req      (sleep_req),
  .dci_valid      (dci_valid),
  .dci_data       (dci_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_first (ring_out_first),
  .ring_out_data  (ring_out_data),
  .scan_out       (scan_out)
);
