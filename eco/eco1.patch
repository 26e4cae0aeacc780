--- a/rtl/kwle_distributor.sv
+++ b/rtl/kwle_distributor.sv
@@ -201,7 +201,9 @@
           end else if (take_header) begin
             words_left <= count;
             if (!is_valid) begin
-              dropped <= dropped + 8'd1;
+              if (dropped != 8'd255) begin
+                dropped <= dropped + 8'd1;
+              end
               beats_left <= data_beats + 7'(command == COMMAND_GROUP);
               if (data_beats != 7'd0 || command == COMMAND_GROUP) begin
                 state <= STATE_DROP;
--- a/tb/kwle_tb.sv
+++ b/tb/kwle_tb.sv
@@ -1223,6 +1223,87 @@
     $display("%0d packets dropped, %0d search results", expected_dropped, expected_search);
   endtask
 
+  // ECO 1: STATUS.dropped holds at 255, meaning 255 or more, while the search result count still
+  // wraps. Malformed packets of each shape, every one framed as the interface drops it (header, kind
+  // beat for GROUP, ceil(D/8) data beats of zeros, which would count again if taken as headers).
+  // STATUS is read after each check point once its snapshot has been renewed. The run before must
+  // leave the NoC input enabled and nothing dropped.
+  localparam int DROP_PACKETS = 300;
+  localparam int DROP_SHAPES = 13;
+  localparam int DROP_SHORT = 9;
+  localparam int STATUS_SETTLE_FAB_CYCLES = 20;
+
+  task automatic check_dropped(input int packets, input logic [15:0] results);
+    logic [31:0] status;
+    int expected;
+    expected = packets > 255 ? 255 : packets;
+    repeat (STATUS_SETTLE_FAB_CYCLES) @(posedge fab_clk);
+    ahb_read({20'b0, REG_STATUS}, status);
+    if (status != {results, 8'(expected), 8'd0})
+      fail($sformatf("STATUS %08h after %0d dropped packets: dropped %0d, expected %0d; %0d search results, expected %0d",
+                     status, packets, status[15:8], expected, status[31:16], results));
+  endtask
+
+  task automatic run_dropped();
+    logic [31:0] status;
+    logic [15:0] results;
+    int shapes [DROP_SHAPES][3];
+    int short_shapes [DROP_SHORT];
+    int checks [7];
+    int first [$];
+    int index;
+    int sent;
+    // command, target, D: each outside the accepted packets in one field or more
+    shapes = '{'{0, 0, 0}, '{1, 15, 304}, '{1, 7, 305}, '{2, 8, 0}, '{2, 8, 257}, '{2, 15, 8}, '{3, 8, 0},
+               '{4, 8, 1}, '{4, 0, 0}, '{5, 8, 0}, '{5, 2, 9}, '{15, 15, 511}, '{7, 8, 0}};
+    short_shapes = '{0, 3, 6, 8, 9, 12, 5, 7, 10};
+    checks = '{1, 2, 128, 254, 255, 256, DROP_PACKETS};
+    phase = "dropped count";
+    ahb_read({20'b0, REG_STATUS}, status);
+    if (status[15:8] != 8'd0) begin
+      fail($sformatf("STATUS.dropped reads %0d before the first malformed packet", status[15:8]));
+      return;
+    end
+    results = status[31:16];
+
+    // every shape first and last, the short ones between
+    index = 0;
+    for (int packet = 0; packet < DROP_PACKETS; packet++) begin
+      int shape;
+      logic [255:0] header;
+      if (packet < DROP_SHAPES)
+        shape = packet;
+      else if (packet >= DROP_PACKETS - DROP_SHAPES)
+        shape = packet - (DROP_PACKETS - DROP_SHAPES);
+      else
+        shape = short_shapes[packet % DROP_SHORT];
+      header = '0;
+      header[31:28] = 4'(shapes[shape][0]);
+      header[15:0] = 16'(packet);
+      header[35:32] = 4'(shapes[shape][1]);
+      header[72:64] = 9'(shapes[shape][2]);
+      if (packet_accepted(header))
+        fail($sformatf("malformed packet %0d is one that the input accepts", packet));
+      first.push_back(index);
+      noc_beats[index] = header;
+      index++;
+      repeat ((shapes[shape][0] == int'(COMMAND_GROUP) ? 1 : 0) + (shapes[shape][2] + 7) / 8) begin
+        noc_beats[index] = '0;
+        index++;
+      end
+    end
+    first.push_back(index);
+
+    sent = 0;
+    foreach (checks[i]) begin
+      send_beats(first[sent], first[checks[i]]);
+      sent = checks[i];
+      check_dropped(sent, results);
+    end
+    $display("%0d malformed packets in %0d beats dropped, STATUS.dropped read after %0d, %0d, %0d, %0d, %0d, %0d and %0d",
+             DROP_PACKETS, index, checks[0], checks[1], checks[2], checks[3], checks[4], checks[5], checks[6]);
+  endtask
+
   task automatic run_ahb();
     logic [31:0] value;
     ahb_request_t request;
@@ -1623,6 +1704,8 @@
       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("dropped"))
+      run_dropped();
     $display("test %s done at core cycle %0d", test_name, core_cycle);
     finish_run();
   end
--- a/designs/kwle.json
+++ b/designs/kwle.json
@@ -86,7 +86,7 @@
       "+test=ahb",
       "+test=xbus",
       "+test=backpressure +seed=4",
-      "+test=probe",
+      "+test=probe +dropped",
       "+test=clusters",
       "+test=spread",
       "+test=mixed +seed=5"
