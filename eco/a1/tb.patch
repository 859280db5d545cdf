--- a/tb/wml_quad_tb.sv
+++ b/tb/wml_quad_tb.sv
@@ -639,7 +639,7 @@
   function automatic void check_status(logic [31:0] status);
     int occupancy;
     occupancy = int'(status[6:0]);
-    if (status[31:9] != 0)
+    if ({status[31:17], status[15:9]} != 0)
       fail($sformatf("STATUS %h has reserved or unused bits set", status));
     if (occupancy > QUEUE_DEPTH)
       fail($sformatf("STATUS occupancy %0d over the queue depth", occupancy));
@@ -724,6 +724,59 @@
       fail($sformatf("irq %0d with IRQ_STATUS %0d and IRQ_ENABLE %0d", irq, pending, irq_enabled));
   endtask
 
+  // STATUS BIT 16
+  // Figures of the interface specification, as the edge after an event from which a rule holds
+  localparam int FLAG_SET_PCLK_EDGES = 2;       // error beat: transfers set up read 1
+  localparam int FLAG_CLEAR_PCLK_EDGES = 2;     // clearing write: transfers set up read 0
+  localparam int FLAG_KEEP_CLK_EDGES = 2;       // the clear's next pclk edge: error beats stay
+  localparam int FLAG_APB_RESET_PCLK_EDGES = 4; // presetn rising: transfers set up read the flag
+  localparam int CORE_RESET_SEEN_PCLK_EDGES = 3; // rst_n falling or rising: the APB side's view
+
+  longint pclk_count = 0;
+  longint error_beat_cycle = -1;          // clk edge that took the last error beat
+  int flag_trial = 0;
+
+  always @(posedge pclk)
+    pclk_count <= pclk_count + 1;
+
+  always @(posedge clk)
+    if (axi_rvalid && axi_rready && axi_rresp[1])
+      error_beat_cycle <= cycle + 1;
+
+  // A load of the root whose beats all answer with an error, SLVERR and DECERR by turns. With
+  // hold set, the address channel keeps the read back until the caller lets it go.
+  task automatic error_fetch(input bit hold, input int flits = 1);
+    error_first = {addr_base, 33'd0} + 40'h0_0003_0000;
+    error_last = error_first + 40'h0_FFFF;
+    error_decode = flag_trial % 2;
+    axi_hold = hold;
+    push(descriptor(28'(40'h0_0003_0000 >> 5) + 28'(flag_trial * 8), flits, flag_trial % 2, 0,
+                    2 * wml_tb_pkg::quad_x, 2 * wml_tb_pkg::quad_y));
+    flag_trial++;
+  endtask
+
+  task automatic wait_error_beat();
+    @(posedge clk iff (axi_rvalid && axi_rready && axi_rresp[1]));
+  endtask
+
+  task automatic read_flag(output bit flag);
+    logic [31:0] status;
+    read_status(status);
+    flag = status[16];
+  endtask
+
+  task automatic expect_flag(input bit expected, input string when);
+    bit flag;
+    read_flag(flag);
+    if (flag != expected)
+      fail($sformatf("STATUS bit 16 reads %0d %s", flag, when));
+  endtask
+
+  task automatic clear_flag();
+    apb_write(REG_STATUS, 32'h0001_0000);
+    pclk_cycles(FLAG_CLEAR_PCLK_EDGES);
+  endtask
+
   // RESETS
   task automatic core_reset_start();
     rst_n = 1'b0;
@@ -1020,6 +1073,8 @@
     longint worst;
     int stagger [3] = '{1, 9, 20};
     int others [$];
+    int column_side;
+    int outer_side;
     localparam int STREAM_PACKETS = 40;
     localparam int STREAM_FLITS = 32;
     localparam int MULTICAST_FLITS = 64;
@@ -1067,8 +1122,9 @@
     rule_waiver = "";
     $display("FIGURE multicast_wait_cycles %0d", worst);
 
-    // A reserved multicast waits at most for the two stream packets that hold its outputs.
-    if (worst > 2 * (STREAM_FLITS + 1) + 16)
+    // Unicast heads pass the reservation, so the multicast may wait until the streams end,
+    // but no longer.
+    if (worst > (STREAM_PACKETS + 2) * (STREAM_FLITS + 1) + 16)
       fail($sformatf("multicast waited %0d cycles behind crossing unicast streams", worst));
 
     // Pick order at every tile, held from each side in turn, with every other side waiting,
@@ -1102,12 +1158,13 @@
                  '{0, 1, 2, 2}, "reservation");
       bank_order(tile, '{PORT_NORTH, PORT_SOUTH, PORT_EAST, PORT_WEST}, '{0, 1, 1, 1},
                  '{0, 1, 2, 2}, "reservation");
-      bank_order(tile, '{PORT_EAST, PORT_WEST, PORT_SOUTH}, '{0, 1, 0}, '{0, 1, 2},
+      // A unicast head that arrives after the reservation is taken still goes first.
+      bank_order(tile, '{PORT_EAST, PORT_SOUTH, PORT_WEST}, '{0, 0, 1}, '{0, 2, 1},
                  "reservation");
     end
     bank_order(TILE_SW, '{PORT_SOUTH, PORT_EAST, PORT_LOCAL, PORT_WEST}, '{0, 1, 1, 1},
                '{0, 1, 2, 2}, "reservation");
-    bank_order(TILE_SW, '{PORT_NORTH, PORT_LOCAL, PORT_EAST}, '{0, 1, 0}, '{0, 1, 2},
+    bank_order(TILE_SW, '{PORT_NORTH, PORT_EAST, PORT_LOCAL}, '{0, 0, 1}, '{0, 2, 1},
                "reservation");
 
     // A unicast head against the root's reserving multicast, on the output that holds the
@@ -1115,15 +1172,232 @@
     rule_waiver = "unicast against a reserving multicast";
     root_priority(1);
     root_priority(0);
+
+    // Unicast first at every output of every tile that two inputs can use, each input that
+    // can use it holding in turn. The east and west outputs of the other three tiles have
+    // one input each, so no two heads ever ask for them together.
+    rule_waiver = "unicast first";
+    for (int tile = 0; tile < TILES; tile++)
+      for (int out = PORT_LOCAL; out <= PORT_WEST; out++)
+        contests_at(tile, out);
+
+    // review case S3 at every tile, the reserved free output local or the column link
+    for (int tile = 0; tile < TILES; tile++) begin
+      column_side = (tile & 2) ? PORT_SOUTH : PORT_NORTH;
+      outer_side = (tile & 2) ? PORT_NORTH : PORT_SOUTH;
+      contest(tile, PORT_LOCAL, column_side, PORT_EAST, PORT_WEST, outer_side);
+      contest(tile, column_side, PORT_LOCAL, outer_side, PORT_EAST, PORT_WEST);
+    end
     rule_waiver = "";
   endtask
 
+  // UNICAST FIRST
+  // Position next to a tile on one side, in the quad or just outside it
+  function automatic void next_position(int tile, int side, output int x, output int y);
+    x = 2 * wml_tb_pkg::quad_x + (tile & 1);
+    y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
+    case (side)
+      PORT_NORTH: y++;
+      PORT_SOUTH: y--;
+      PORT_EAST: x++;
+      PORT_WEST: x--;
+      default: ;
+    endcase
+  endfunction
+
+  // Inputs whose heads may take an output, by the routing table. Only the root injects.
+  function automatic bit may_use(int tile, int side, int out);
+    if (side == PORT_LOCAL && tile != TILE_SW)
+      return 0;
+    case (out)
+      PORT_LOCAL: return 1;
+      PORT_NORTH: return side != PORT_NORTH;
+      PORT_SOUTH: return side != PORT_SOUTH;
+      PORT_EAST: return side == PORT_LOCAL || side == PORT_WEST;
+      default: return side == PORT_LOCAL || side == PORT_EAST;
+    endcase
+  endfunction
+
+  // Size of the smallest aligned power-of-two span that holds both coordinates, as log2
+  function automatic int span_log2(int a, int b);
+    for (int l = 0; l < 3; l++)
+      if ((a >> l) == (b >> l))
+        return l;
+    return 3;
+  endfunction
+
+  typedef struct {
+    int side;
+    int link;                             // -1 for a root descriptor
+    int id;
+    packet_t packet;
+  } contender_t;
+
+  // A packet from one side of a tile into bank 1 of its destinations. From the local side it
+  // is a root descriptor, kept in the queue by the AXI4 address channel until it is offered.
+  task automatic plan_contender(input int tile, input int side, input int dest_x, input int dest_y,
+                                input int log2_width, input int log2_height, input int flits,
+                                input bit multicast, output contender_t c);
+    int src_x;
+    int src_y;
+    c.side = side;
+    c.id = next_id;
+    c.link = -1;
+    if (side == PORT_LOCAL) begin
+      axi_hold = 1;
+      push(descriptor(28'h0550000 + 28'(next_id * 16), flits, 1, 0, dest_x, dest_y, log2_width,
+                      log2_height));
+    end else begin
+      c.link = side_link(tile, side);
+      beyond_side(tile, side, src_x, src_y);
+      c.packet = entry_packet(c.link, src_x, src_y, dest_x, dest_y, log2_width, log2_height,
+                              flits, 1, 0, -1, 0, multicast);
+    end
+  endtask
+
+  task automatic offer_contender(input contender_t c);
+    if (c.side == PORT_LOCAL) begin
+      axi_hold = 0;
+      while (fetch_end_cycle[c.id % MAX_PACKETS] < 0)
+        @(posedge clk);
+    end else begin
+      link_in_pending[c.link].push_back(c.packet);
+    end
+  endtask
+
+  // A holding packet locks the held output, and its source pauses inside it. The multicast
+  // comes next and waits, so it takes the reservation. When the held output is the contested
+  // one, the unicast then waits behind the same lock, and both heads ask for the output in the
+  // cycle in which the lock frees. The holding input was picked last, so the search reaches
+  // the multicast first. Otherwise the multicast also needs the held output, and the unicast
+  // comes later for the contested output, which is free but reserved (review case S3). The
+  // contested output must carry the unicast first, which the bank or outer link beyond it
+  // checks by the order of its loads.
+  task automatic contest(input int tile, input int contested, input int held,
+                         input int unicast_side, input int multicast_side, input int hold_side);
+    contender_t holder;
+    contender_t unicast;
+    contender_t multicast;
+    int x;
+    int y;
+    int unicast_x;
+    int unicast_y;
+    int hold_x;
+    int hold_y;
+    int low_x;
+    int low_y;
+    int high_x;
+    int high_y;
+    int exit_link;
+    int errors_before;
+    bit behind;
+    string what;
+    x = 2 * wml_tb_pkg::quad_x + (tile & 1);
+    y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
+    next_position(tile, contested, unicast_x, unicast_y);
+    next_position(tile, held, hold_x, hold_y);
+    if (held == contested)
+      what = {$sformatf("unicast first at tile %s, %s output: ", scoreboard::tile_name(tile),
+                        side_name(contested)),
+              $sformatf("unicast from %s, multicast from %s, holder from %s",
+                        side_name(unicast_side), side_name(multicast_side), side_name(hold_side))};
+    else
+      what = {$sformatf("S3 at tile %s: multicast from %s reserves %s and %s, ",
+                        scoreboard::tile_name(tile), side_name(multicast_side),
+                        side_name(contested), side_name(held)),
+              $sformatf("unicast from %s for %s", side_name(unicast_side), side_name(contested))};
+    errors_before = errors;
+
+    // A link multicast may name one tile. A root descriptor is a multicast only by its masks,
+    // so it also covers the root, and the east neighbor when that is all.
+    low_x = unicast_x;
+    low_y = unicast_y;
+    high_x = unicast_x;
+    high_y = unicast_y;
+    if (held != contested) begin
+      low_x = (hold_x < low_x) ? hold_x : low_x;
+      low_y = (hold_y < low_y) ? hold_y : low_y;
+      high_x = (hold_x > high_x) ? hold_x : high_x;
+      high_y = (hold_y > high_y) ? hold_y : high_y;
+    end
+    if (multicast_side == PORT_LOCAL) begin
+      low_x = (x < low_x) ? x : low_x;
+      low_y = (y < low_y) ? y : low_y;
+      high_x = (x > high_x) ? x : high_x;
+      high_y = (y > high_y) ? y : high_y;
+      if (low_x == high_x && low_y == high_y)
+        high_x++;
+    end
+
+    exit_link = -1;
+    if (!scoreboard::in_quad(unicast_x, unicast_y)) begin
+      exit_link = scoreboard::edge_link(x, y, unicast_x, unicast_y);
+      link_ordered[exit_link] = 1;
+    end
+    for (int t = 0; t < TILES; t++)
+      while (bank_ready_of(t)[1])
+        @(posedge clk);
+
+    // planned in the order in which the contested output must carry them
+    behind = hold_side == unicast_side;
+    plan_contender(tile, hold_side, hold_x, hold_y, 0, 0, 40, 0, holder);
+    plan_contender(tile, unicast_side, unicast_x, unicast_y, 0, 0, 10, 0, unicast);
+    plan_contender(tile, multicast_side, low_x, low_y, span_log2(low_x, high_x),
+                   span_log2(low_y, high_y), 11, 1, multicast);
+
+    offer_contender(holder);
+    repeat (12) @(posedge clk);
+    source_hold[holder.link] = 1;
+    if (behind)
+      offer_contender(unicast);
+    offer_contender(multicast);
+    repeat (30) @(posedge clk);
+    if (!behind) begin
+      offer_contender(unicast);
+      repeat (30) @(posedge clk);
+    end
+    source_hold[holder.link] = 0;
+    if (unicast_side == PORT_LOCAL || multicast_side == PORT_LOCAL)
+      drain(what);
+    else
+      wait_drained(4000, what);
+    if (exit_link >= 0)
+      link_ordered[exit_link] = 0;
+    if (errors > errors_before)
+      fail($sformatf("%s: %0d checks failed", what, errors - errors_before));
+  endtask
+
+  // Each input that can use the output holds in turn, with the next two in the search as the
+  // multicast and the unicast. Where only the injection and one link can use the output, the
+  // holding packet comes ahead of the unicast on the link.
+  task automatic contests_at(input int tile, input int out);
+    int usable [$];
+    int order [$];
+    for (int side = PORT_LOCAL; side <= PORT_WEST; side++)
+      if (may_use(tile, side, out))
+        usable.push_back(side);
+    if (usable.size() == 2)
+      contest(tile, out, out, usable[1], PORT_LOCAL, usable[1]);
+    if (usable.size() < 3)
+      return;
+    foreach (usable[h]) begin
+      if (usable[h] == PORT_LOCAL)
+        continue;
+      order.delete();
+      for (int k = 1; k < 5; k++)
+        if (((usable[h] + k) % 5) inside {usable})
+          order.push_back((usable[h] + k) % 5);
+      contest(tile, out, out, order[1], order[0], usable[h]);
+    end
+  endtask
+
   // The root multicasts to two tiles and one of its outputs is locked by a long packet from a
   // neighbor, so the multicast takes the reservation of both. A unicast head from a neighbor
   // then needs one of them: the locked output, where it becomes a candidate in the same cycle
   // as the multicast when the lock frees, or the free one. The long packet's source pauses
-  // inside the packet, so its lock lasts until the source is let go. Revision A0 grants the
-  // reserving multicast first, so the root's bank 0 takes the multicast before the unicast.
+  // inside the packet, so its lock lasts until the source is let go. Revision A1 lets the
+  // unicast pass the reservation, and on the locked output it beats the multicast that asks
+  // in the same cycle, so the root's bank 0 takes the unicast first.
   task automatic root_priority(input bit on_lock);
     packet_t long_packet;
     packet_t unicast;
@@ -1165,10 +1439,10 @@
     source_hold[long_link] = 1;
 
     // multicast to the root and its east or north neighbor
-    multicast_id = next_id;
-    push(descriptor(address, 16, 0, 0, x, y, int'(on_lock), int'(!on_lock)));
     beyond_side(TILE_SW, on_lock ? PORT_SOUTH : PORT_WEST, src_x, src_y);
     unicast = entry_packet(unicast_link, src_x, src_y, x, y, 0, 0, 12, 0, 0, -1, 0);
+    multicast_id = next_id;
+    push(descriptor(address, 16, 0, 0, x, y, int'(on_lock), int'(!on_lock)));
     while (fetch_end_cycle[multicast_id % MAX_PACKETS] < 0)
       @(posedge clk);
     repeat (30) @(posedge clk);
@@ -1186,9 +1460,9 @@
     $display("root bank 0 first took %0s on the %0s output",
              (first_word == unicast_word) ? "the unicast"
              : (first_word == multicast_word) ? "the multicast" : "neither packet", output_name);
-    if (first_word != multicast_word)
-      fail($sformatf("root bank 0 first read %h, not the reserving multicast %0d (%0s output)",
-                     first_word, multicast_id, output_name));
+    if (first_word != unicast_word)
+      fail($sformatf("root bank 0 first read %h, not unicast %0d (%0s output)", first_word,
+                     unicast.id, output_name));
   endtask
 
   // Outer link on one side of a tile's row or column, and the tile just beyond it
@@ -1453,6 +1727,67 @@
       for (int leave = PORT_NORTH; leave <= PORT_WEST; leave++)
         report_after_reset(tile, leave);
     end
+    flag_core_reset();
+  endtask
+
+  // The flag is core state, so a core reset alone clears it. Reads set up from the first edge
+  // after the release run back to back across the window in which the APB side sees the reset.
+  task automatic flag_core_reset();
+    logic [31:0] data;
+    bit slverr;
+    bit aborted;
+    longint fall_count;
+    longint rise_count;
+    longint setup_end;
+    error_fetch(0);
+    drain("error beat before the core reset");
+    expect_flag(1, "after an error beat");
+
+    // reset while error beats arrive, as a pulse of four clk cycles and then of three pclk
+    // cycles
+    for (int width = 0; width < 2; width++) begin
+      error_fetch(0, 64);
+      wait_error_beat();
+      repeat (5) @(posedge clk);
+      @(negedge clk);
+      core_reset_start();
+      fall_count = pclk_count;
+      if (width == 0)
+        repeat (4) @(posedge clk);
+      else
+        pclk_cycles(3);
+      core_reset_end();
+      rise_count = pclk_count;
+      @(posedge pclk);
+      #1;
+      for (int i = 0; i < 5; i++) begin
+        setup_end = pclk_count + 1;
+        apb_access(0, REG_STATUS, 0, data, slverr, aborted);
+        $display("STATUS read ending its setup phase at pclk edge %0d after rst_n falls: %0s",
+                 setup_end - fall_count, slverr ? "pslverr" : $sformatf("%h", data));
+        if (setup_end - fall_count < CORE_RESET_SEEN_PCLK_EDGES) begin
+          if (slverr || aborted || !data[16])
+            fail("STATUS read before the APB side sees the core reset lost the old flag");
+        end else if (setup_end - rise_count <= CORE_RESET_SEEN_PCLK_EDGES) begin
+          if (!slverr)
+            fail("STATUS read while the APB side sees the core reset completed without pslverr");
+        end else if (slverr || aborted || data[16]) begin
+          fail("STATUS bit 16 set, or the read refused, after the APB side saw the core reset");
+        end
+        #1;
+      end
+      if (width == 0)
+        drain("first core reset of the flag");
+    end
+    pclk_cycles(4);
+    expect_flag(0, "after the core reset");
+
+    // set and cleared again after the reset
+    error_fetch(0);
+    drain("error beat after the core reset");
+    expect_flag(1, "after an error beat that follows the core reset");
+    clear_flag();
+    expect_flag(0, "after its clear");
   endtask
 
   // FIRST ARBITRATION AFTER A CORE RESET
@@ -1791,6 +2126,99 @@
     check_interrupt(1);
     apb_write(REG_IRQ_STATUS, 1);
     check_interrupt(0);
+    flag_apb_reset();
+  endtask
+
+  // The flag is core state, so an APB reset alone leaves it set. Its copy on pclk starts
+  // again from 0, so transfers read 0 until the copy has caught up.
+  task automatic flag_apb_reset();
+    logic [31:0] data;
+    bit flag;
+    bit slverr;
+    bit aborted;
+    longint release_count;
+    longint setup_edge;
+    longint first_edge;
+    axi_latency = 4;
+    sink_stall_percent = 0;
+    error_fetch(0);
+    drain("error beat before the APB reset");
+    expect_flag(1, "after an error beat");
+
+    // transfers from the first cycle after the release, each set up from the edge at which
+    // the one before it ends
+    @(negedge pclk);
+    apb_reset_start();
+    pclk_cycles(3);
+    apb_reset_end();
+    release_count = pclk_count;
+    first_edge = -1;
+    for (int i = 0; i < 3; i++) begin
+      setup_edge = pclk_count - release_count;
+      read_flag(flag);
+      if (flag && first_edge < 0)
+        first_edge = setup_edge;
+      if (flag != (setup_edge >= FLAG_APB_RESET_PCLK_EDGES))
+        fail($sformatf("STATUS bit 16 reads %0d, set up from pclk edge %0d after the APB reset",
+                       flag, setup_edge));
+      #1;
+    end
+    $display("FIGURE a1_flag_apb_reset_pclk_edges %0d", first_edge);
+
+    // error beat while the APB side is in reset
+    clear_flag();
+    expect_flag(0, "after its clear");
+    error_fetch(1);
+    @(negedge pclk);
+    apb_reset_start();
+    axi_hold = 0;
+    wait_error_beat();
+    pclk_cycles(3);
+    apb_reset_end();
+    pclk_cycles(FLAG_APB_RESET_PCLK_EDGES);
+    expect_flag(1, "after an error beat during the APB reset");
+    wait_drained(2000, "error beat during the APB reset");
+
+    // A clearing write cut short in its setup phase clears nothing. One cut short in its last
+    // cycle, after apb_pready has risen, may clear the flag.
+    for (int phase = 0; phase < 2; phase++) begin
+      fork
+        apb_access(1, REG_STATUS, 32'h0001_0000, data, slverr, aborted);
+        begin
+          if (phase == 0)
+            wait (apb_psel && apb_pwrite && apb_paddr == REG_STATUS);
+          else
+            @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == REG_STATUS));
+          #1;
+          apb_reset_start();
+        end
+      join
+      if (!aborted)
+        fail("clearing write completed across the APB reset");
+      pclk_cycles(2);
+      apb_reset_end();
+      pclk_cycles(FLAG_APB_RESET_PCLK_EDGES);
+      read_flag(flag);
+      $display("clearing write cut short by the APB reset in its %0s: STATUS bit 16 reads %0d",
+               (phase == 0) ? "setup phase" : "last cycle", flag);
+      if (phase == 0 && !flag)
+        fail("STATUS bit 16 reads 0 after a clearing write cut short in its setup phase");
+      if (flag == 0) begin
+        error_fetch(0);
+        wait_drained(2000, "error beat");
+        pclk_cycles(FLAG_SET_PCLK_EDGES);
+      end
+    end
+
+    // a clearing write in the first cycle after the release waits and clears
+    @(negedge pclk);
+    apb_reset_start();
+    pclk_cycles(3);
+    apb_reset_end();
+    apb_write(REG_STATUS, 32'h0001_0000);
+    pclk_cycles(FLAG_CLEAR_PCLK_EDGES);
+    expect_flag(0, "after a clearing write in the first cycle after the APB reset");
+    drain("error flag and the APB reset");
   endtask
 
   // RUN: AXI ERRORS AND ADDRESSES
@@ -1835,8 +2263,17 @@
     push(descriptor(28'h0000004, 8, 1, 8, 5, 1));
     drain("last window");
     read_status(status);
+    if (!status[16])
+      fail("STATUS bit 16 clear after error responses");
+    apb_write(REG_STATUS, 32'h0000_FFFF);
+    read_status(status);
+    if (!status[16])
+      fail("STATUS bit 16 cleared by a write of 0");
+    apb_write(REG_STATUS, 32'h0001_0000);
+    read_status(status);
+    read_status(status);
     if (status[16])
-      fail("STATUS bit 16 set in A0 after error responses");
+      fail("STATUS bit 16 still set two transfers after its clear");
 
     // a report of error from a tile outside the quad
     set_addr_base(7'h00);
@@ -1863,6 +2300,135 @@
                      later));
     push(descriptor(28'h0900200, 10, 1, 0, 3, 3));
     drain("after stray reports");
+    flag_timing();
+  endtask
+
+  // Beats are placed by holding the AXI4 address channel with every random delay off, so a
+  // beat follows the channel's release by a fixed number of cycles. Each trial has a beat of
+  // its own.
+  task automatic flag_timing();
+    bit flag;
+    longint release_cycle;
+    longint next_edge_cycle;
+    longint distance;
+    int beat_delay;
+    int first_set;
+    int first_clear;
+    longint kept_from;
+    longint lost_to;
+    axi_latency = 1;
+    axi_latency_spread = 0;
+    axi_arready_stall_percent = 0;
+    axi_rgap_percent = 0;
+    sink_stall_percent = 0;
+    clear_flag();
+
+    // set, read by a transfer set up from the k-th pclk edge after the beat
+    first_set = -1;
+    beat_delay = 0;
+    for (int k = 1; k <= 3; k++) begin
+      expect_flag(0, "before the error beat");
+      error_fetch(1);
+      while (!axi_arvalid)
+        @(posedge clk);
+      @(negedge clk);
+      release_cycle = cycle;
+      axi_hold = 0;
+      wait_error_beat();
+      repeat (k) @(posedge pclk);
+      read_flag(flag);
+      beat_delay = int'(error_beat_cycle - release_cycle);
+      if (flag && first_set < 0)
+        first_set = k;
+      if (flag != (k >= FLAG_SET_PCLK_EDGES))
+        fail($sformatf("STATUS bit 16 reads %0d, set up from pclk edge %0d after an error beat",
+                       flag, k));
+      wait_drained(2000, "error beat");
+      clear_flag();
+    end
+    $display("FIGURE a1_flag_set_pclk_edges %0d", first_set);
+
+    // clear, read by a transfer set up from the m-th pclk edge after the write's last
+    first_clear = -1;
+    for (int m = 0; m <= 3; m++) begin
+      error_fetch(0);
+      wait_error_beat();
+      pclk_cycles(FLAG_SET_PCLK_EDGES);
+      expect_flag(1, "after an error beat");
+      apb_write(REG_STATUS, 32'h0001_0000);
+      repeat (m) @(posedge pclk);
+      read_flag(flag);
+      if (!flag && first_clear < 0)
+        first_clear = m;
+      if (flag != (m < FLAG_CLEAR_PCLK_EDGES))
+        fail($sformatf("STATUS bit 16 reads %0d, set up from pclk edge %0d after its clear", flag,
+                       m));
+
+      // back to back, the second transfer after the clear reads it
+      if (m == 0) begin
+        read_flag(flag);
+        if (flag)
+          fail("STATUS bit 16 still set in the second transfer after its clear");
+      end
+      wait_drained(2000, "error beat");
+    end
+    $display("FIGURE a1_flag_clear_to_read_pclk_edges %0d", first_clear);
+
+    // An error beat inside the clearing write is cleared with it. A transfer read right after
+    // a lost beat may still show it, so the outcome is read four pclk edges later.
+    expect_flag(0, "before the error beat");
+    error_fetch(1);
+    fork
+      apb_write(REG_STATUS, 32'h0001_0000);
+      begin
+        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == REG_STATUS));
+        axi_hold = 0;
+        wait_error_beat();
+      end
+    join
+    pclk_cycles(4);
+    expect_flag(0, "after an error beat inside the clearing write");
+    wait_drained(2000, "error beat");
+
+    // error beats around the end of the clear, by clk edges after W + 1, where W is the
+    // write's last pclk edge
+    kept_from = 1000;
+    lost_to = -1000;
+    for (int target = -3; target <= 4; target++) begin
+      expect_flag(0, "before the error beat");
+      error_fetch(1);
+      apb_write(REG_STATUS, 32'h0001_0000);
+      fork
+        begin
+          @(posedge pclk);
+          next_edge_cycle = cycle;
+        end
+        begin
+          repeat (10 + target - beat_delay) @(negedge clk);
+          axi_hold = 0;
+          wait_error_beat();
+        end
+      join
+      @(negedge clk);
+      distance = error_beat_cycle - next_edge_cycle;
+      pclk_cycles(4);
+      read_flag(flag);
+      if (flag && distance < kept_from)
+        kept_from = distance;
+      if (!flag && distance > lost_to)
+        lost_to = distance;
+      if (flag != (distance >= FLAG_KEEP_CLK_EDGES))
+        fail($sformatf("STATUS bit 16 reads %0d after an error beat at clk edge %0d after W + 1",
+                       flag, distance));
+      wait_drained(2000, "error beat");
+      if (flag)
+        clear_flag();
+    end
+    if (kept_from != FLAG_KEEP_CLK_EDGES || lost_to != FLAG_KEEP_CLK_EDGES - 1)
+      fail($sformatf("error beats at the end of a clear: lost up to clk edge %0d, kept from %0d",
+                     lost_to, kept_from));
+    $display("FIGURE a1_flag_kept_clk_edges %0d", kept_from);
+    drain("error flag timing");
   endtask
 
   // RUN: LIMITS
--- a/tb/wml_tb_neighbor.sv
+++ b/tb/wml_tb_neighbor.sv
@@ -98,6 +98,9 @@
         fail($sformatf("link %s: unexpected head %h", name, flit[63:0]));
         discarding = !flit[256];
       end else begin
+        if (link_ordered[LINK] && index > 0)
+          fail($sformatf("link %s: packet %0d out of order, expected %0d first", name,
+                         link_out_expected[LINK][index].id, link_out_expected[LINK][0].id));
         receive_packet = link_out_expected[LINK][index];
         link_out_expected[LINK].delete(index);
         receive_index = 0;
--- a/tb/wml_tb_pkg.sv
+++ b/tb/wml_tb_pkg.sv
@@ -77,6 +77,7 @@
   int done_gap_percent = 0;
   bit done_hold [LINKS] = '{default: 0}; // done sink refuses every report
   bit done_ordered [LINKS] = '{default: 0}; // done sink takes reports only in the listed order
+  bit link_ordered [LINKS] = '{default: 0}; // mesh sink takes packets only in the listed order
   int axi_latency = 4;
   int axi_latency_spread = 0;
   int axi_arready_stall_percent = 0;
