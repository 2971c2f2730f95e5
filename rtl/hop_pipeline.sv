// Hop lookup and update pipeline, stages C1 to C7.
// A slot reads its flow's path in C1, picks the hop in C2 and reads that hop's profile, state and service word in C3.
// In C5 we take the newest state of the hop from memory or from the slots two to four ahead, C6 closes the
// departure loop with the slot one ahead, and C7 writes the state, which two history registers keep for the slots behind.
module hop_pipeline (
  input  logic         clk_core_g,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         issue_desc_valid,
  input  logic         issue_cmd,
  input  logic         issue_scrub,
  input  logic [127:0] issue_desc,
  input  logic [8:0]   issue_scrub_hop,

  input  logic         cmd_write,
  input  logic [2:0]   cmd_table,
  input  logic [9:0]   cmd_index,
  input  logic [63:0]  cmd_data,
  output logic [127:0] cmd_rdata,

  input  logic         qtr_last,
  input  logic         svc_wen,
  input  logic [6:0]   svc_waddr,
  input  logic [63:0]  svc_wdata,

  output logic [1:0]   path_ce,
  output logic         path_we,
  output logic [7:0]   path_addr,
  input  logic [127:0] path_rdata0,
  input  logic [127:0] path_rdata1,

  output logic [1:0]   profile_ce,
  output logic         profile_we,
  output logic [7:0]   profile_addr,
  input  logic [127:0] profile_rdata0,
  input  logic [127:0] profile_rdata1,

  output logic [3:0]   state_ren,
  output logic [6:0]   state_raddr,
  input  logic [63:0]  state_rdata0,
  input  logic [63:0]  state_rdata1,
  input  logic [63:0]  state_rdata2,
  input  logic [63:0]  state_rdata3,
  output logic [3:0]   state_wen,
  output logic [6:0]   state_waddr,
  output logic [63:0]  state_wdata,

  output logic         service_ren,
  output logic [6:0]   service_raddr,
  input  logic [63:0]  service_rdata,

  output logic         state_clear_done,

  output logic         visit_c4,
  output logic [15:0]  loss_bound_c4,
  output logic [19:0]  jitter_bound_c4,
  output logic [29:0]  delay_c4,

  output logic         desc_c6,
  output logic         visit_c6,
  output logic         last_c6,
  output logic         queue_drop_c6,
  output logic         cmd_c6,
  output logic [127:0] slot_c6,
  output logic [31:0]  departure,
  output logic         departure_carry,

  output logic [31:0]  stat_event,
  output logic [21:0]  stat_wait_cycles,
  output logic [20:0]  stat_service_cycles
);

  // command decode
  logic cmd_is_path;
  logic cmd_is_profile;
  logic cmd_is_state;
  logic cmd_is_service;

  assign cmd_is_path = cmd_table == 3'd0;
  assign cmd_is_profile = cmd_table == 3'd1;
  assign cmd_is_state = cmd_table == 3'd2;
  assign cmd_is_service = cmd_table == 3'd3;

  // C1: path access
  logic issue_path_cmd;

  assign issue_path_cmd = issue_cmd & cmd_is_path;
  assign path_ce[0] = (issue_desc_valid & ~issue_desc[72]) | (issue_path_cmd & ~cmd_index[0]);
  assign path_ce[1] = (issue_desc_valid & issue_desc[72]) | (issue_path_cmd & cmd_index[0]);
  assign path_we = issue_path_cmd & cmd_write;
  assign path_addr = issue_cmd ? cmd_index[9:2] : issue_desc[81:74];

  logic         desc_c1;
  logic         cmd_c1;
  logic         scrub_c1;
  logic [127:0] slot_c1;
  logic [8:0]   scrub_hop_c1;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      desc_c1 <= 1'b0;
      cmd_c1 <= 1'b0;
      scrub_c1 <= 1'b0;
    end else begin
      desc_c1 <= issue_desc_valid;
      cmd_c1 <= issue_cmd;
      scrub_c1 <= issue_scrub;
    end
  end

  always_ff @(posedge clk_core_g) begin
    slot_c1 <= issue_desc;
    scrub_hop_c1 <= issue_scrub_hop;
  end

  // C2: hop select
  logic [127:0] path_word;
  logic [56:0]  path_entry;
  logic [2:0]   path_length;
  logic [2:0]   hop_index;
  logic [8:0]   path_hop;
  logic         path_valid;
  logic [8:0]   slot_hop;
  logic         visit_next;
  logic         profile_next;
  logic         state_next;
  logic         service_next;

  assign path_word = (cmd_c1 ? cmd_index[0] : slot_c1[72]) ? path_rdata1 : path_rdata0;
  assign path_entry = slot_c1[73] ? path_word[120:64] : path_word[56:0];
  assign path_length = path_entry[56:54];
  assign hop_index = slot_c1[71:69];
  assign path_valid = path_length != 3'd0 && path_length != 3'd7 && hop_index < path_length;

  always_comb begin
    case (hop_index)
      3'd0: path_hop = path_entry[8:0];
      3'd1: path_hop = path_entry[17:9];
      3'd2: path_hop = path_entry[26:18];
      3'd3: path_hop = path_entry[35:27];
      3'd4: path_hop = path_entry[44:36];
      default: path_hop = path_entry[53:45];
    endcase
  end

  assign slot_hop = desc_c1 ? path_hop : (cmd_c1 ? cmd_index[8:0] : scrub_hop_c1);
  assign visit_next = desc_c1 & path_valid;
  assign profile_next = visit_next | (cmd_c1 & cmd_is_profile);
  assign state_next = visit_next | scrub_c1 | (cmd_c1 & cmd_is_state & ~cmd_write);
  assign service_next = visit_next | (cmd_c1 & cmd_is_service);

  logic         desc_c2;
  logic         visit_c2;
  logic         last_c2;
  logic         cmd_c2;
  logic         scrub_c2;
  logic [127:0] slot_c2;
  logic [8:0]   hop_c2;
  logic [1:0]   profile_ce_c2;
  logic         profile_we_c2;
  logic [3:0]   state_ren_c2;
  logic         service_ren_c2;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      desc_c2 <= 1'b0;
      visit_c2 <= 1'b0;
      cmd_c2 <= 1'b0;
      scrub_c2 <= 1'b0;
      profile_ce_c2 <= 2'b00;
      profile_we_c2 <= 1'b0;
      state_ren_c2 <= 4'b0000;
      service_ren_c2 <= 1'b0;
    end else begin
      desc_c2 <= desc_c1;
      visit_c2 <= visit_next;
      cmd_c2 <= cmd_c1;
      scrub_c2 <= scrub_c1;
      profile_ce_c2[0] <= profile_next & ~slot_hop[0];
      profile_ce_c2[1] <= profile_next & slot_hop[0];
      profile_we_c2 <= cmd_c1 & cmd_is_profile & cmd_write;
      state_ren_c2[0] <= state_next & (slot_hop[1:0] == 2'd0);
      state_ren_c2[1] <= state_next & (slot_hop[1:0] == 2'd1);
      state_ren_c2[2] <= state_next & (slot_hop[1:0] == 2'd2);
      state_ren_c2[3] <= state_next & (slot_hop[1:0] == 2'd3);
      service_ren_c2 <= service_next;
    end
  end

  always_ff @(posedge clk_core_g) begin
    last_c2 <= hop_index + 3'd1 == path_length;
    slot_c2 <= slot_c1;
    hop_c2 <= slot_hop;
  end

  // One address register per macro group, held while the group is idle. The hold keeps the
  // macro pins quiet and keeps synthesis from merging the copies back into hop_c2.
  logic [7:0] profile_addr_c2;
  logic [6:0] state_raddr_c2;
  logic [6:0] service_raddr_c2;

  always_ff @(posedge clk_core_g) begin
    if (profile_next) begin
      profile_addr_c2 <= slot_hop[8:1];
    end
    if (state_next) begin
      state_raddr_c2 <= slot_hop[8:2];
    end
    if (service_next) begin
      service_raddr_c2 <= cmd_c1 ? cmd_index[6:0] : slot_hop[8:2];
    end
  end

  // C3: profile, state and service access
  logic bypass_hit;

  assign profile_ce = profile_ce_c2;
  assign profile_we = profile_we_c2;
  assign profile_addr = profile_addr_c2;
  assign state_ren = state_ren_c2;
  assign state_raddr = state_raddr_c2;
  assign service_ren = service_ren_c2;
  assign service_raddr = service_raddr_c2;

  // The edge that ends this cycle may be the lanes' write edge for the word we read. The macro gives
  // no defined result then, so we keep the lanes' word and use it in C4.
  assign bypass_hit = service_ren_c2 & qtr_last & svc_wen & (svc_waddr == service_raddr_c2);

  logic         desc_c3;
  logic         visit_c3;
  logic         last_c3;
  logic         cmd_c3;
  logic         scrub_c3;
  logic         bypass_c3;
  logic [127:0] slot_c3;
  logic [8:0]   hop_c3;
  logic [63:0]  bypass_word_c3;
  logic         bypass_clk;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      desc_c3 <= 1'b0;
      visit_c3 <= 1'b0;
      cmd_c3 <= 1'b0;
      scrub_c3 <= 1'b0;
      bypass_c3 <= 1'b0;
    end else begin
      desc_c3 <= desc_c2;
      visit_c3 <= visit_c2;
      cmd_c3 <= cmd_c2;
      scrub_c3 <= scrub_c2;
      bypass_c3 <= bypass_hit;
    end
  end

  always_ff @(posedge clk_core_g) begin
    last_c3 <= last_c2;
    slot_c3 <= slot_c2;
    hop_c3 <= hop_c2;
  end

  clock_gate u_bypass_gate (
    .clk     (clk_core_g),
    .enable  (bypass_hit),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word_c3 <= svc_wdata;
  end

  // C4: memory data and service select
  logic [63:0]  state_word;
  logic [127:0] profile_word;
  logic [63:0]  service_word;
  logic [15:0]  service_lane;

  always_comb begin
    case (hop_c3[1:0])
      2'd0: state_word = state_rdata0;
      2'd1: state_word = state_rdata1;
      2'd2: state_word = state_rdata2;
      default: state_word = state_rdata3;
    endcase
  end

  assign profile_word = hop_c3[0] ? profile_rdata1 : profile_rdata0;
  assign service_word = bypass_c3 ? bypass_word_c3 : service_rdata;
  assign service_lane = service_word[16 * hop_c3[1:0] +: 16];

  logic         desc_c4;
  logic         last_c4;
  logic         cmd_c4;
  logic         scrub_c4;
  logic [127:0] slot_c4;
  logic [8:0]   hop_c4;
  logic [15:0]  rate_c4;
  logic [63:0]  memory_state_c4;
  logic [25:0]  limit_c4;
  logic         near1_c4;
  logic         near2_c4;
  logic         near3_c4;
  logic         near4_c4;
  logic [8:0]   hop_c5;
  logic [8:0]   hop_c6;
  logic [8:0]   hop_c7;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      desc_c4 <= 1'b0;
      visit_c4 <= 1'b0;
      cmd_c4 <= 1'b0;
      scrub_c4 <= 1'b0;
    end else begin
      desc_c4 <= desc_c3;
      visit_c4 <= visit_c3;
      cmd_c4 <= cmd_c3;
      scrub_c4 <= scrub_c3;
    end
  end

  always_ff @(posedge clk_core_g) begin
    last_c4 <= last_c3;
    slot_c4 <= slot_c3;
    hop_c4 <= hop_c3;
    rate_c4 <= (service_lane == 16'd0) ? profile_word[15:0] : service_lane;
    memory_state_c4 <= state_word;
    delay_c4 <= profile_word[45:16];
    limit_c4 <= profile_word[71:46];
    loss_bound_c4 <= profile_word[87:72];
    jitter_bound_c4 <= profile_word[107:88];
    near1_c4 <= hop_c3 == hop_c4;
    near2_c4 <= hop_c3 == hop_c5;
    near3_c4 <= hop_c3 == hop_c6;
    near4_c4 <= hop_c3 == hop_c7;
  end

  // C5: frame service time
  logic [25:0] product;
  logic [28:0] scaled;

  assign product = slot_c4[95:82] * rate_c4[11:0];
  assign scaled = 29'(({15'd0, product} << rate_c4[15:12]) >> 12);

  // C5: newest state of the hop
  logic        visit_c5;
  logic        scrub_c5;
  logic        clear_c5;
  logic        near1_c5;
  logic        near_use;
  logic        scrub_clear;
  logic        command_write;
  logic        checked_write;
  logic [63:0] checked_word;
  logic [63:0] checked_word_c6;
  logic        scrub_c6;
  logic [63:0] written_word;
  logic [63:0] word_c7;
  logic [27:0] departure_c6;
  logic [63:0] word_c8;
  logic        write_c6;
  logic        write_c7;
  logic        write_c8;
  logic        cmd_c5;

  // The slot one ahead is in C6. Its command or scrub value is known now, while a visit's departure
  // is still in the loop and joins in C6 instead.
  assign near_use = near1_c5 & visit_c6 & ~queue_drop_c6;
  assign scrub_clear = scrub_c5 & clear_c5 & ~near_use;
  assign command_write = cmd_c5 & cmd_is_state & cmd_write;
  assign checked_write = command_write | scrub_clear;
  assign checked_word = scrub_c5 ? 64'd0 : cmd_data[63:0];
  assign checked_word_c6 = scrub_c6 ? 64'd0 : cmd_data[63:0];

  logic [63:0] candidate;
  logic        candidate_forwarded;
  logic [31:0] arrival;
  logic [31:0] gap_less;
  logic [31:0] age;
  logic        busy;
  logic        far_drop;
  logic        near2_visit;
  logic        near2_used;
  logic [27:0] near2_gap_less;
  logic        near2_busy;
  logic        near2_drop;

  // A visit two slots ahead has only its 28-bit departure in a register yet. It is recent, so
  // the 28-bit test is exact for it and keeps the rebuilt word out of this stage.
  assign near2_visit = near2_c4 & write_c6 & visit_c6;
  assign near2_used = near2_visit & ~(near1_c4 & checked_write);
  assign near2_gap_less = departure_c6 + ~arrival[27:0];
  assign near2_busy = ~near2_gap_less[27];
  assign near2_drop = near2_busy & (near2_gap_less[26:0] >= {1'd0, limit_c4});

  always_comb begin
    if (near1_c4 & checked_write) begin
      candidate = checked_word;
      candidate_forwarded = 1'b1;
    end else if (near2_c4 & write_c6) begin
      candidate = checked_word_c6;
      candidate_forwarded = 1'b1;
    end else if (near3_c4 & write_c7) begin
      candidate = word_c7;
      candidate_forwarded = 1'b1;
    end else if (near4_c4 & write_c8) begin
      candidate = word_c8;
      candidate_forwarded = 1'b1;
    end else begin
      candidate = memory_state_c4;
      candidate_forwarded = 1'b0;
    end
  end

  // Idle and drop tests on the full 32-bit time. As in the loop, gap_less is the gap less one,
  // so its sign is the idle test and the drop test needs no zero check.
  assign arrival = slot_c4[127:96];
  assign gap_less = candidate[31:0] + ~arrival;
  assign age = arrival - candidate[31:0];
  assign busy = candidate[63] & ~gap_less[31];
  assign far_drop = busy & (gap_less[30:0] >= {5'd0, limit_c4});

  logic        desc_c5;
  logic        last_c5;
  logic [127:0] slot_c5;
  logic [24:0] service_c5;
  logic [27:0] base_start_c5;
  logic        base_busy_c5;
  logic        base_drop_c5;
  logic        forwarded_c5;
  logic [27:0] arrival_not_c5;
  logic [27:0] limit_not_c5;
  logic        near2_visit_c5;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      desc_c5 <= 1'b0;
      visit_c5 <= 1'b0;
      cmd_c5 <= 1'b0;
      scrub_c5 <= 1'b0;
    end else begin
      desc_c5 <= desc_c4;
      visit_c5 <= visit_c4;
      cmd_c5 <= cmd_c4;
      scrub_c5 <= scrub_c4;
    end
  end

  always_ff @(posedge clk_core_g) begin
    last_c5 <= last_c4;
    slot_c5 <= slot_c4;
    hop_c5 <= hop_c4;
    service_c5 <= (scaled[28:25] != 4'd0) ? 25'h1FFFFFF : scaled[24:0];
    if (near2_used) begin
      base_start_c5 <= near2_busy ? departure_c6 : arrival[27:0];
      base_busy_c5 <= near2_busy;
      base_drop_c5 <= near2_drop;
    end else begin
      base_start_c5 <= busy ? candidate[27:0] : arrival[27:0];
      base_busy_c5 <= busy;
      base_drop_c5 <= far_drop;
    end
    forwarded_c5 <= candidate_forwarded;
    clear_c5 <= candidate[63] & (age >= 32'h40000000) & ~age[31] & ~near2_used;
    near2_visit_c5 <= near2_used;
    arrival_not_c5 <= ~arrival[27:0];
    limit_not_c5 <= ~(arrival[27:0] + {2'd0, limit_c4});
    near1_c5 <= near1_c4;
  end

  // C6: departure loop
  logic [27:0] arrival_low;
  // Only the sign of these two sums is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] near_gap;
  logic [27:0] near_over;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        near_busy;
  logic        near_drop;
  logic [27:0] near_sum;
  logic [27:0] arrival_sum;
  logic [27:0] base_sum;
  logic        drop_next;

  // Adding the inverted arrival gives departure - arrival - 1, whose sign alone tells whether the
  // departure is later. That spares the zero test after the carry chain.
  assign arrival_low = slot_c5[123:96];
  assign near_gap = departure_c6 + arrival_not_c5;
  assign near_over = departure_c6 + limit_not_c5;
  assign near_busy = ~near_gap[27];
  assign near_drop = ~near_over[27];
  assign near_sum = departure_c6 + {3'd0, service_c5};
  assign arrival_sum = arrival_low + {3'd0, service_c5};
  assign base_sum = base_start_c5 + {3'd0, service_c5};
  assign drop_next = near_use ? near_drop : base_drop_c5;

  // The sums are selected with gates, not a mux. Synthesis shares the adders behind a mux and
  // would put the compare in series with one adder, about 0.6 ns more in the loop.
  logic [27:0] near_result;

  assign near_result = ({28{near_busy}} & near_sum) | ({28{~near_busy}} & arrival_sum);

  logic        busy_c6;
  logic        forwarded_c6;
  logic [24:0] service_c6;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      desc_c6 <= 1'b0;
      visit_c6 <= 1'b0;
      cmd_c6 <= 1'b0;
      scrub_c6 <= 1'b0;
      queue_drop_c6 <= 1'b0;
      write_c6 <= 1'b0;
    end else begin
      desc_c6 <= desc_c5;
      visit_c6 <= visit_c5;
      cmd_c6 <= cmd_c5;
      scrub_c6 <= scrub_c5;
      queue_drop_c6 <= visit_c5 & drop_next;
      write_c6 <= (visit_c5 & ~drop_next) | checked_write;
    end
  end

  always_ff @(posedge clk_core_g) begin
    departure_c6 <= near_use ? near_result : base_sum;
    busy_c6 <= near_use ? near_busy : base_busy_c5;
    forwarded_c6 <= near_use | forwarded_c5;
    last_c6 <= last_c5;
    slot_c6 <= slot_c5;
    hop_c6 <= hop_c5;
    service_c6 <= service_c5;
  end

  // C7: full departure and state write
  logic [28:0] backlog;
  logic [3:0]  departure_high;

  // The departure is never before the arrival and less than 2^27 after it, so the borrow of the
  // 28-bit difference gives the upper four bits.
  assign backlog = {1'b0, departure_c6} - {1'b0, slot_c6[123:96]};
  assign departure_high = slot_c6[127:124] + {3'd0, backlog[28]};
  assign departure = {departure_high, departure_c6};
  assign departure_carry = backlog[28];

  always_comb begin
    if (visit_c6) begin
      written_word = {1'b1, 4'd0, backlog[26:0], departure};
    end else if (scrub_c6) begin
      written_word = 64'd0;
    end else begin
      written_word = cmd_data[63:0];
    end
  end

  // initial clear of the four state memories
  logic       clearing;
  logic [6:0] clear_addr;

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      clearing <= 1'b1;
      clear_addr <= 7'd0;
    end else if (clearing) begin
      clearing <= clear_addr != 7'd127;
      clear_addr <= clear_addr + 7'd1;
    end
  end

  assign state_clear_done = ~clearing;

  always_comb begin
    if (clearing) begin
      state_wen = 4'b1111;
      state_waddr = clear_addr;
      state_wdata = 64'd0;
    end else begin
      state_wen[0] = write_c6 & (hop_c6[1:0] == 2'd0);
      state_wen[1] = write_c6 & (hop_c6[1:0] == 2'd1);
      state_wen[2] = write_c6 & (hop_c6[1:0] == 2'd2);
      state_wen[3] = write_c6 & (hop_c6[1:0] == 2'd3);
      state_waddr = hop_c6[8:2];
      state_wdata = written_word;
    end
  end

  // state history for the C5 candidate
  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      write_c7 <= 1'b0;
      write_c8 <= 1'b0;
    end else begin
      write_c7 <= write_c6;
      write_c8 <= write_c7;
    end
  end

  always_ff @(posedge clk_core_g) begin
    word_c7 <= written_word;
    word_c8 <= word_c7;
    hop_c7 <= hop_c6;
  end

  // command read data
  logic         result_load;
  logic [127:0] result_next;
  logic         result_clk;
  logic         state_read_c4;
  logic         state_read_c5;

  assign state_read_c4 = cmd_c4 & cmd_is_state & ~cmd_write;
  assign state_read_c5 = cmd_c5 & cmd_is_state & ~cmd_write;

  assign result_load = (cmd_c1 & cmd_is_path & ~cmd_write)
                     | (cmd_c3 & cmd_is_profile & ~cmd_write)
                     | (cmd_c3 & cmd_is_service)
                     | (state_read_c4 & ~near2_used)
                     | (state_read_c5 & (near_use | near2_visit_c5));

  always_comb begin
    if (cmd_c1 & cmd_is_path) begin
      result_next = path_word;
    end else if (cmd_c3 & cmd_is_profile) begin
      result_next = profile_word;
    end else if (cmd_c3 & cmd_is_service) begin
      result_next = {64'd0, service_word};
    end else if (state_read_c4) begin
      result_next = {64'd0, candidate};
    end else if (near_use) begin
      result_next = {64'd0, written_word};
    end else begin
      result_next = {64'd0, word_c7};
    end
  end

  clock_gate u_result_gate (
    .clk     (clk_core_g),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    cmd_rdata <= result_next;
  end

  // statistics
  logic [21:0] wait_cycles;

  assign wait_cycles = 22'((backlog[27:0] - {3'd0, service_c6}) >> 4);

  always_ff @(posedge clk_core_g) begin
    if (rst_core) begin
      stat_event <= 32'd0;
    end else begin
      stat_event <= 32'd0;
      stat_event[0] <= visit_c6;
      stat_event[10] <= scrub_c6 & write_c6;
      stat_event[16] <= visit_c6 & (slot_c6[71:69] == 3'd0);
      stat_event[17] <= visit_c6 & (slot_c6[71:69] == 3'd1);
      stat_event[18] <= visit_c6 & (slot_c6[71:69] == 3'd2);
      stat_event[19] <= visit_c6 & (slot_c6[71:69] == 3'd3);
      stat_event[20] <= visit_c6 & (slot_c6[71:69] == 3'd4);
      stat_event[21] <= visit_c6 & (slot_c6[71:69] == 3'd5);
      stat_event[22] <= visit_c6 & ~queue_drop_c6 & busy_c6;
      stat_event[23] <= visit_c6 & ~queue_drop_c6 & busy_c6;
      stat_event[24] <= visit_c6 & ~queue_drop_c6;
      stat_event[27] <= bypass_c3;
      stat_event[28] <= visit_c6 & forwarded_c6;
      stat_event[29] <= visit_c6 & ~busy_c6;
    end
  end

  always_ff @(posedge clk_core_g) begin
    stat_wait_cycles <= wait_cycles;
    stat_service_cycles <= service_c6[24:4];
  end

endmodule
