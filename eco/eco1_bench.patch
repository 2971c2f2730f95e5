Testbench: resets step with rst_reg_n pulses of one, two and three clk_reg cycles and a half-cycle one, each with a profile write of hop 505 and a SEED write raised at the rise and one clk_reg cycle later, checked for exactly one answer and one effect, and the registers test keeps the departure of its state words near NOW, so that the scrub cannot clear them before the read-back
--- a/tb/tb_markhor_hpe.sv
+++ b/tb/tb_markhor_hpe.sv
@@ -853,6 +853,7 @@
   logic [31:0] rdata_last = '0;
   logic error_last = 1'b0;
   int register_reset_edges = 0;
+  int answers = 0;
   longint request_cycle = 0;
   longint acknowledge_cycle = 0;
 
@@ -870,6 +871,7 @@
       if (reg_ack === 1'b1 && ack_last === 1'b1 && (reg_rdata !== rdata_last || reg_error !== error_last))
         fail("reg_rdata or reg_error changed while reg_ack was high");
     end
+    if (reg_ack === 1'b1 && ack_last !== 1'b1) answers++;
     ack_last = reg_ack;
     rdata_last = reg_rdata;
     error_last = reg_error;
@@ -1613,7 +1615,9 @@
     word = {$urandom, $urandom, $urandom, $urandom};
     table_write(PROFILE, 511, word);
     table_expect(PROFILE, 511, word);
-    word = {$urandom, $urandom, $urandom, $urandom};
+    // Keep the departure within 2^29 ticks of NOW, since the scrub clears a valid state 2^30 ticks behind.
+    read_register(ADDR_NOW, value);
+    word = {$urandom, $urandom, $urandom, value ^ {3'd0, 29'($urandom)}};
     table_write(STATE, 510, word);
     write_register(ADDR_DATA2, 32'hFFFF_FFFF);
     write_register(ADDR_DATA3, 32'hFFFF_FFFF);
@@ -1658,7 +1662,9 @@
       word = {$urandom, $urandom, $urandom, $urandom};
       table_write(PROFILE, hop, word);
       table_expect(PROFILE, hop, word);
-      word = {64'd0, $urandom, $urandom};
+      // Keep the departure within 2^29 ticks of NOW, since the scrub clears a valid state 2^30 ticks behind.
+      read_register(ADDR_NOW, value);
+      word = {64'd0, $urandom, value ^ {3'd0, 29'($urandom)}};
       table_write(STATE, hop + 20, word);
       table_expect(STATE, hop + 20, word);
       // sources with code 0 and timer 0 toggle their on bit in every sweep
@@ -2077,6 +2083,86 @@
     if (!register_first) check_counters();
   endtask
 
+  // rst_reg_n pulse of halves half clk_reg cycles, with a profile write of hop 505
+  // or a SEED write raised at its rise or one clk_reg cycle later. The request must
+  // be answered once and carried out once.
+  task automatic reset_port_pulse(input int halves, input bit profile_write, input int offset, output bit served_once);
+    int hop = 505;
+    int errors_before = errors;
+    int answers_before;
+    longint commands_before = count[TABLE_COMMANDS];
+    logic [127:0] word = profile_table[hop] ^ {$urandom, $urandom, $urandom, $urandom | 32'd1};
+    logic [31:0] seed = seed_value ^ ($urandom | 32'd1);
+    logic [15:0] address = profile_write ? ADDR_COMMAND : ADDR_SEED;
+    logic [31:0] data = profile_write ? command_word(1'b1, PROFILE, hop) : seed;
+    logic [127:0] profile;
+    logic [31:0] read_data;
+    bit error;
+    string pulse = halves == 1 ? "half-cycle" : $sformatf("%0d-cycle", halves / 2);
+    string request = profile_write ? $sformatf("profile write of hop %0d", hop) : "SEED write";
+    string moment = offset == 0 ? string'("at its rise") : string'("one clk_reg cycle after its rise");
+    string name = $sformatf("%s pulse of rst_reg_n, %s raised %s", pulse, request, moment);
+    if (profile_write) for (int i = 0; i < 4; i++) write_register(ADDR_DATA0 + 16'(4 * i), word[32 * i +: 32]);
+
+    // The synchronizer only samples rst_reg_n, so a pulse with no rising edge of
+    // clk_reg in it is not seen at all. The half-cycle pulse is placed a quarter
+    // cycle either side of a rising edge.
+    @(negedge clk_reg);
+    if (halves == 1) begin
+      #5 rst_reg_n = 1'b0;
+      #10 rst_reg_n = 1'b1;
+      if (offset > 0) #20;
+    end else begin
+      rst_reg_n = 1'b0;
+      repeat (halves / 2) @(negedge clk_reg);
+      rst_reg_n = 1'b1;
+      if (offset > 0) @(negedge clk_reg);
+    end
+    answers_before = answers;
+    register_access(1'b1, address, data, read_data, error, 1'b1);
+    repeat (4) @(negedge clk_reg);
+    if (answers != answers_before + 1)
+      fail($sformatf("%s: %0d answers on reg_ack, expected 1", name, answers - answers_before));
+    if (error) fail($sformatf("%s: answered with reg_error 1, expected 0", name));
+    else mirror_write(address, data);
+
+    // A profile write carried out twice leaves the same word and shows only in
+    // TABLE_COMMANDS. The scoreboard takes the count as read, to keep a double run
+    // from failing the later cases.
+    counter_read(TABLE_COMMANDS, read_data);
+    if (read_data !== 32'(count[TABLE_COMMANDS]))
+      fail($sformatf("%s: TABLE_COMMANDS went up by %0d, expected %0d", name,
+                     longint'(read_data) - commands_before, count[TABLE_COMMANDS] - commands_before));
+    count[TABLE_COMMANDS] = read_data;
+
+    if (profile_write) begin
+      table_read(PROFILE, hop, profile);
+      if (profile !== word) fail($sformatf("%s: profile %0d is %032h, expected the new word %032h", name, hop, profile, word));
+      profile_table[hop] = profile;
+    end else begin
+      read_register(ADDR_SEED, read_data);
+      if (read_data !== seed) fail($sformatf("%s: SEED reads %08h, expected %08h", name, read_data, seed));
+    end
+    served_once = errors == errors_before;
+  endtask
+
+  // pulses of one, two, three and half a clk_reg cycle
+  task automatic reset_port_pulses();
+    int halves[4] = '{2, 4, 6, 1};
+    int served = 0;
+    bit served_once;
+    table_write(PROFILE, 505, {$urandom, $urandom, $urandom, $urandom});
+    foreach (halves[p]) begin
+      for (int request = 0; request < 2; request++) begin
+        for (int offset = 0; offset <= 1; offset++) begin
+          reset_port_pulse(halves[p], request == 0, offset, served_once);
+          served += int'(served_once);
+        end
+      end
+    end
+    $display("resets: %0d of 16 requests raised at the rise of rst_reg_n or one clk_reg cycle later served once", served);
+  endtask
+
   task automatic run_resets();
     logic [31:0] read_data;
     bit error;
@@ -2190,6 +2276,7 @@
     for (int offset = -1; offset <= 1; offset++) reset_port_before_take(offset);
     reset_both(1'b1);
     reset_both(1'b0);
+    reset_port_pulses();
 
     test_mode_phase();
   endtask
