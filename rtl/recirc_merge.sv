// Slot choice of the engine, with the east input register, the recirculation buffer and both credit loops.
// Every cycle after initialization we issue one slot: a forced scrub, the oldest return, a register command,
// a new descriptor when the transmit credits exceed the descriptors that still need one, or else a scrub.
// A return found in the input register with the buffer empty goes straight to the slot.
module recirc_merge #(
  parameter int RECIRC_DEPTH = 16
) (
  input  logic         clk_core_g,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         cal_rx_valid,
  input  logic [127:0] cal_rx_desc,
  input  logic         cal_tx_credit,
  input  logic         cal_peer_up,
  output logic         cal_rx_credit,
  output logic         cal_link_up,

  input  logic         new_valid,
  input  logic [127:0] new_desc,
  output logic         new_take,
  input  logic         cmd_valid,
  output logic         cmd_taken,

  input  logic         state_clear_done,
  input  logic         lanes_clear_done,
  output logic         init_done,

  input  logic         tx_send,
  input  logic         tx_fire,
  input  logic         tx_return,
  output logic         tx_credit_ok,

  output logic         issue_desc_valid,
  output logic         issue_cmd,
  output logic         issue_scrub,
  output logic [127:0] issue_desc,
  output logic [8:0]   issue_scrub_hop,

  output logic [31:0]  now,
  output logic [31:0]  credit_status,
  output logic [31:0]  stat_event
);

  // The buffer pointers and the recirculation credit counters are sized for 16 entries at most.
  if (RECIRC_DEPTH < 8 || RECIRC_DEPTH > 16) begin : g_depth_check
    $error("RECIRC_DEPTH must lie within 8 to 16");
  end

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      init_done <= 1'b0;
    end else begin
      init_done <= state_clear_done & lanes_clear_done;
    end
  end

  assign cal_link_up = init_done;

  // C0: east input register
  logic         rx_valid_c0;
  logic [127:0] rx_desc_c0;
  logic         tx_credit_c0;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      rx_valid_c0 <= 1'b0;
      tx_credit_c0 <= 1'b0;
    end else begin
      rx_valid_c0 <= cal_rx_valid & cal_peer_up;
      tx_credit_c0 <= cal_tx_credit & cal_peer_up;
    end
  end

  always_ff @(posedge clk_core_g) begin
    rx_desc_c0 <= cal_rx_desc;
  end

  // slot choice
  logic [4:0]   buffer_count;
  logic [127:0] buffer_head;
  logic         buffer_ready;
  logic         return_ready;
  logic         credit_rule;
  logic [15:0]  scrub_gap;
  logic [8:0]   scrub_hop;
  logic         forced;
  logic         pick_return;
  logic         pick_new;

  assign buffer_ready = buffer_count != 5'd0;
  assign return_ready = buffer_ready | rx_valid_c0;
  assign forced = scrub_gap == 16'hFFFF;

  assign pick_return = init_done & ~forced & return_ready;
  assign cmd_taken = init_done & ~forced & ~return_ready & cmd_valid;
  assign pick_new = init_done & ~forced & ~return_ready & ~cmd_valid & new_valid & credit_rule;
  assign issue_scrub = init_done & ~pick_return & ~cmd_taken & ~pick_new;

  assign new_take = pick_new;
  assign issue_cmd = cmd_taken;
  assign issue_desc_valid = pick_return | pick_new;
  assign issue_scrub_hop = scrub_hop;

  always_comb begin
    if (pick_return) begin
      issue_desc = buffer_ready ? buffer_head : rx_desc_c0;
    end else if (pick_new) begin
      issue_desc = new_desc;
    end else begin
      issue_desc = {now, 96'd0};
    end
  end

  // recirculation buffer
  logic buffer_push;
  logic buffer_pop;

  assign buffer_pop = pick_return & buffer_ready;
  assign buffer_push = rx_valid_c0 & ~(pick_return & ~buffer_ready);

  recirc_buffer #(
    .DEPTH (RECIRC_DEPTH)
  ) u_buffer (
    .clk_core_g (clk_core_g),
    .rst_core   (rst_core),
    .scan_en    (scan_en),
    .push       (buffer_push),
    .push_desc  (rx_desc_c0),
    .pop        (buffer_pop),
    .head_desc  (buffer_head),
    .count      (buffer_count)
  );

  // time base and scrub pointer
  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      now <= 32'd0;
      scrub_gap <= 16'd0;
      scrub_hop <= 9'd0;
    end else begin
      now <= issue_desc_valid ? issue_desc[127:96] : now + 32'd16;
      scrub_gap <= issue_scrub ? 16'd0 : scrub_gap + 16'd1;
      scrub_hop <= scrub_hop + 9'(issue_scrub);
    end
  end

  // Transmit credits, descriptors in flight and descriptors at the calendar.
  // in_flight counts the descriptors from the east input register or the merge
  // to the east output register, C8 included. A return is counted one cycle
  // after the input register takes it, and no new descriptor can be issued in
  // that cycle. returning counts the descriptors sent with a hop other than 7
  // that the calendar has not yet sent back; it moves them to in_flight as they
  // come back, and a return that it does not hold changes only in_flight.
  // At most one descriptor a cycle goes to the calendar, and none waits there
  // longer than the longest wait at a hop (under 2^30 + 3 x 2^25 + 2^20 ticks,
  // about 73.5 million cycles), so CREDIT_BITS = 27 holds every count that the
  // specification's delays allow. tx_credits stops at CREDIT_MAX rather than
  // wrap. The transmit credits and the returns at the calendar are void in
  // every cycle in which cal_peer_up is 0, the cycle in which it falls
  // included, so a send in the next cycle needs a new credit.
  localparam int CREDIT_BITS = 27;
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;

  logic [CREDIT_BITS-1:0] tx_credits;
  logic [7:0]             in_flight;
  logic [CREDIT_BITS-1:0] returning;

  assign tx_credit_ok = tx_credits != '0;

  logic                   credit_up;
  logic                   credit_down;
  logic                   return_back;
  logic [CREDIT_BITS-1:0] tx_credits_up;
  logic [CREDIT_BITS-1:0] returning_up;
  logic [7:0]             in_flight_old;
  logic [CREDIT_BITS+1:0] spare_old;

  assign credit_up = tx_credit_c0 & ~tx_send & (tx_credits != CREDIT_MAX);
  assign credit_down = ~tx_credit_c0 & tx_send;
  assign return_back = rx_valid_c0 & ((returning != '0) | tx_return);

  assign tx_credits_up = tx_credits + CREDIT_BITS'(credit_up) - CREDIT_BITS'(credit_down);
  assign returning_up = returning + CREDIT_BITS'(tx_return) - CREDIT_BITS'(return_back);
  assign in_flight_old = in_flight + 8'(rx_valid_c0) - 8'(tx_fire);

  // The credit rule of the next cycle, tx_credits > in_flight + returning, is
  // taken here from the next values, with this cycle's new descriptor counted
  // by the last mux. The sum is written from the registers and the one-bit
  // changes, so that it is one adder tree.
  assign spare_old = (CREDIT_BITS+2)'(tx_credits) - (CREDIT_BITS+2)'(in_flight) - (CREDIT_BITS+2)'(returning)
                   + (CREDIT_BITS+2)'(credit_up) - (CREDIT_BITS+2)'(credit_down)
                   - (CREDIT_BITS+2)'(rx_valid_c0) + (CREDIT_BITS+2)'(tx_fire)
                   - (CREDIT_BITS+2)'(tx_return) + (CREDIT_BITS+2)'(return_back);

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      tx_credits <= '0;
      in_flight <= 8'd0;
      returning <= '0;
      credit_rule <= 1'b0;
    end else begin
      tx_credits <= cal_peer_up ? tx_credits_up : '0;
      in_flight <= in_flight_old + 8'(pick_new);
      returning <= cal_peer_up ? returning_up : '0;
      credit_rule <= cal_peer_up & ~spare_old[CREDIT_BITS+1] &
                     (pick_new ? spare_old[CREDIT_BITS:0] > (CREDIT_BITS+1)'(1) : spare_old[CREDIT_BITS:0] != '0);
    end
  end

  // Recirculation credits. A return waiting in the input register is still counted as outstanding,
  // so the sum with the buffer count never exceeds RECIRC_DEPTH.
  localparam logic [5:0] DEPTH = 6'(RECIRC_DEPTH);

  logic [4:0] outstanding;
  logic [5:0] reserved;

  assign reserved = 6'(outstanding) + 6'(cal_rx_credit) + 6'(buffer_count);

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      outstanding <= 5'd0;
      cal_rx_credit <= 1'b0;
    end else begin
      outstanding <= cal_peer_up ? outstanding + 5'(cal_rx_credit) - 5'(rx_valid_c0) : 5'd0;
      cal_rx_credit <= cal_peer_up & init_done & (reserved < DEPTH);
    end
  end

  // Bits 7:0 read 255 while 255 or more transmit credits are held.
  logic [7:0] tx_credits_shown;

  assign tx_credits_shown = (tx_credits[CREDIT_BITS-1:8] != '0) ? 8'hFF : tx_credits[7:0];
  assign credit_status = {3'd0, outstanding, 3'd0, buffer_count + 5'(rx_valid_c0), in_flight, tx_credits_shown};

  // statistics
  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      stat_event <= 32'd0;
    end else begin
      stat_event <= 32'd0;
      stat_event[1] <= pick_new;
      stat_event[2] <= rx_valid_c0;
      stat_event[9] <= issue_scrub;
      stat_event[11] <= init_done & forced;
      stat_event[13] <= new_valid & ~pick_new;
      stat_event[14] <= new_valid & ~credit_rule;
      stat_event[15] <= buffer_count + 5'(rx_valid_c0) == 5'(RECIRC_DEPTH);
      stat_event[30] <= cal_rx_credit;
      stat_event[31] <= tx_credit_c0;
    end
  end

endmodule
