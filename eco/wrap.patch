diff --git a/rtl/csr_block.sv b/rtl/csr_block.sv
index d5d02d1..e9bcb4c 100644
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -31,6 +31,7 @@ module csr_block (
   output logic [2:0]  cfg_port_next,
   output logic [11:0] cfg_coord_next,
   output logic [11:0] cfg_size_m1_next,
+  output logic [2:0]  cfg_wrap_next,
   output logic [3:0]  cfg_rowlim_next,
   output logic [47:0] cfg_vc_depth_next,
   output logic [31:0] cfg_xp_depth_next,
@@ -49,6 +50,7 @@ module csr_block (
   logic        hit_coord;
   logic        hit_size;
   logic        hit_rowlim;
+  logic        hit_wrap;
   logic        hit_outcfg;
   logic        hit_error;
   logic        hit_vc_counter;
@@ -61,6 +63,7 @@ module csr_block (
   logic        set_coord;
   logic        set_size;
   logic        set_rowlim;
+  logic        set_wrap;
   logic        set_outcfg;
   logic [31:0] read_data;
 
@@ -69,6 +72,7 @@ module csr_block (
   logic [2:0]  cfg_port;
   logic [11:0] cfg_coord;
   logic [11:0] cfg_size_m1;
+  logic [2:0]  cfg_wrap;
   logic [3:0]  cfg_rowlim;
   logic [47:0] cfg_vc_depth;
   logic [31:0] cfg_xp_depth;
@@ -104,20 +108,24 @@ module csr_block (
   assign hit_coord = word == 10'h003;
   assign hit_size = word == 10'h004;
   assign hit_rowlim = word == 10'h005;
+  assign hit_wrap = word == 10'h006;
   assign hit_outcfg = word[9:3] == 7'h01;
   assign hit_error = (word[9:2] == 8'h04) & (word[1:0] != 2'd3);
   assign hit_vc_counter = word[9:5] == 5'h02;
   assign hit_counter = hit_error | hit_vc_counter;
   assign counter_index = hit_error ? {4'd8, word[1:0]} : {1'b0, word[4:0]};
 
-  assign mapped = hit_ctrl | hit_status | hit_port | hit_coord | hit_size | hit_rowlim | hit_outcfg | hit_counter;
+  assign mapped = hit_ctrl | hit_status | hit_port | hit_coord | hit_size | hit_rowlim | hit_wrap | hit_outcfg | hit_counter;
 
   // Check write permission
-  assign denied = hit_status | (hit_port & (cfg_enable | cfg_locked)) | ((hit_coord | hit_size) & cfg_enable) | (hit_outcfg & cfg_locked);
+  assign denied = hit_status | (hit_port & (cfg_enable | cfg_locked)) | ((hit_coord | hit_size | hit_wrap) & cfg_enable) | (hit_outcfg & cfg_locked);
 
   assign set_ctrl = write & hit_ctrl;
   assign set_rowlim = write & hit_rowlim;
 
+  // WRAP has no clock gate, so its strobe may come from req_addr.
+  assign set_wrap = write & hit_wrap & ~cfg_enable;
+
   // Take the gated writes from the slave's decode
   // These strobes open clock gates, so they start from flops that hold the decoded request
   // rather than from req_addr.
@@ -125,7 +133,7 @@ module csr_block (
   assign set_coord = perform & req_set_coord & ~cfg_enable;
   assign set_size = perform & req_set_size & ~cfg_enable;
   assign set_outcfg = perform & req_set_outcfg & ~cfg_locked;
-  assign route_write = set_port | set_coord | set_size;
+  assign route_write = set_port | set_coord | set_size | set_wrap;
 
   // Handshake
   // A core reset holds ack high, so a request raised before the reset is never served after it.
@@ -159,6 +167,7 @@ module csr_block (
       cfg_port_next     = '0;
       cfg_coord_next    = '0;
       cfg_size_m1_next  = '0;
+      cfg_wrap_next     = 3'b111;
       for (int o = 0; o < 8; o++) begin
         cfg_vc_depth_next[6*o +: 6] = 6'd48;
         cfg_xp_depth_next[4*o +: 4] = 4'd8;
@@ -170,6 +179,7 @@ module csr_block (
       cfg_port_next     = cfg_port;
       cfg_coord_next    = cfg_coord;
       cfg_size_m1_next  = cfg_size_m1;
+      cfg_wrap_next     = cfg_wrap;
       cfg_vc_depth_next = cfg_vc_depth;
       cfg_xp_depth_next = cfg_xp_depth;
       if (set_ctrl & req_wstrb[0])
@@ -188,6 +198,8 @@ module csr_block (
         cfg_size_m1_next[7:0] = req_wdata[7:0];
       if (set_size & req_wstrb[1])
         cfg_size_m1_next[11:8] = req_wdata[11:8];
+      if (set_wrap & req_wstrb[0])
+        cfg_wrap_next = req_wdata[2:0];
       for (int o = 0; o < 8; o++) begin
         if (set_outcfg & (word[2:0] == o[2:0]) & req_wstrb[0])
           cfg_vc_depth_next[6*o +: 6] = req_wdata[5:0];
@@ -202,6 +214,7 @@ module csr_block (
     cfg_enable <= cfg_enable_next;
     cfg_locked <= cfg_locked_next;
     cfg_rowlim <= cfg_rowlim_next;
+    cfg_wrap <= cfg_wrap_next;
   end
 
   always_ff @(posedge clk_core) begin
@@ -312,6 +325,7 @@ module csr_block (
     read_data[2:0] = read_data[2:0] | ({3{hit_port}} & cfg_port);
     read_data[11:0] = read_data[11:0] | ({12{hit_coord}} & cfg_coord) | ({12{hit_size}} & cfg_size_m1);
     read_data[3:0] = read_data[3:0] | ({4{hit_rowlim}} & cfg_rowlim);
+    read_data[2:0] = read_data[2:0] | ({3{hit_wrap}} & cfg_wrap);
     for (int o = 0; o < 8; o++) begin
       read_data[5:0] = read_data[5:0] | ({6{hit_outcfg & (word[2:0] == o[2:0])}} & cfg_vc_depth[6*o +: 6]);
       read_data[11:8] = read_data[11:8] | ({4{hit_outcfg & (word[2:0] == o[2:0])}} & cfg_xp_depth[4*o +: 4]);
diff --git a/rtl/data_slice.sv b/rtl/data_slice.sv
index c7b8eb9..4dab02f 100644
--- a/rtl/data_slice.sv
+++ b/rtl/data_slice.sv
@@ -24,6 +24,11 @@ module data_slice
   input  logic [NUM_BANK-1:0]                  stage_refill_bank,
   input  logic [11:0]                          cfg_coord,
   input  logic [11:0]                          cfg_size_m1,
+  input  logic [2:0]                           cfg_wrap,
+  input  logic                                 d_head,
+  input  logic                                 cfg_enable,
+  input  logic [7:0]                           port_missing,
+  input  logic [2:0]                           own_port,
   input  logic [NUM_BANK-1:0]                  write_enable,
   input  logic [6:0]                           write_row,
   input  logic [NUM_BANK-1:0]                  read_enable,
@@ -99,14 +104,22 @@ module data_slice
     in_data <= link_data;
   end
 
-  assign in_header = in_data[15:0];
-
   // write register, with the lookahead of a decoded head in slice 0
+  // A head that will be decoded and names a missing wraparound link takes this port's own
+  // number, so that it is dropped as a turn-back.
   if (SLICE == 0) begin : g_header
+    logic [2:0] in_lookahead;
+
+    assign in_lookahead = (d_head && cfg_enable && port_missing[in_data[15:13]]) ? own_port : in_data[15:13];
+    assign in_header    = {in_lookahead, in_data[12:0]};
+
     always_ff @(posedge clk) begin
-      write_data <= rewrite_valid ? {in_data[SLICE_WIDTH-1:16], rewrite_lookahead, in_data[12:0]} : in_data;
+      write_data <= rewrite_valid ? {in_data[SLICE_WIDTH-1:16], rewrite_lookahead, in_data[12:0]}
+                                  : {in_data[SLICE_WIDTH-1:16], in_lookahead, in_data[12:0]};
     end
   end else begin : g_payload
+    assign in_header = in_data[15:0];
+
     always_ff @(posedge clk) begin
       write_data <= in_data;
     end
@@ -238,6 +251,7 @@ module data_slice
       .header         (out_next[15:0]),
       .cfg_coord      (cfg_coord),
       .cfg_size_m1    (cfg_size_m1),
+      .cfg_wrap       (cfg_wrap),
       .next_lookahead (next_lookahead)
     );
 
diff --git a/rtl/flit_buffer.sv b/rtl/flit_buffer.sv
index f175227..4da04e4 100644
--- a/rtl/flit_buffer.sv
+++ b/rtl/flit_buffer.sv
@@ -10,8 +10,13 @@ module flit_buffer
   input  logic [2:0]                 cfg_port_next,
   input  logic [11:0]                cfg_coord_next,
   input  logic [11:0]                cfg_size_m1_next,
+  input  logic [2:0]                 cfg_wrap_next,
   output logic [11:0]                route_coord,
   output logic [11:0]                route_size_m1,
+  output logic [2:0]                 route_wrap,
+  output logic [NUM_PORT-1:0]        port_missing,
+  output logic [2:0]                 own_port,
+  output logic                       route_enable,
   input  logic                       d_keep,
   input  logic [2:0]                 d_vc,
   input  logic                       d_head,
@@ -88,6 +93,7 @@ module flit_buffer
 
   logic                              land_dateline;
   logic                              land_turn_back;
+  logic [2:0]                        land_lookahead;
 
   // Copies of the configuration registers
   // They load the register file's next state, so they hold its values in every cycle. The
@@ -100,19 +106,44 @@ module flit_buffer
       port_select   <= NUM_PORT'(1);
       route_coord   <= 12'd0;
       route_size_m1 <= 12'd0;
+      route_wrap    <= 3'b111;
     end else begin
       cfg_enable    <= cfg_enable_next;
       port_select   <= NUM_PORT'(1) << cfg_port_next;
       route_coord   <= cfg_coord_next;
       route_size_m1 <= cfg_size_m1_next;
+      route_wrap    <= cfg_wrap_next;
     end
   end
 
+  // Ports onto a missing wraparound link
+  // In a dimension without wraparound, the + port of the last node and the - port of node 0
+  // lead nowhere. A head whose lookahead names one takes this port's own number instead, so
+  // the turn-back check drops and counts it.
+  for (genvar d = 0; d < 3; d++) begin : g_missing
+    assign port_missing[2*d]   = !route_wrap[d] && route_coord[4*d+:4] == route_size_m1[4*d+:4];
+    assign port_missing[2*d+1] = !route_wrap[d] && route_coord[4*d+:4] == 4'd0;
+  end
+
+  assign port_missing[NUM_PORT-1:6] = '0;
+
+  always_comb begin
+    own_port = 3'd0;
+    for (int p = 0; p < NUM_PORT; p++) begin
+      if (port_select[p]) begin
+        own_port = own_port | 3'(p);
+      end
+    end
+  end
+
+  assign route_enable = cfg_enable;
+
   // decode a head in D
   route_decode u_decode (
     .header         (d_header),
     .cfg_coord      (route_coord),
     .cfg_size_m1    (route_size_m1),
+    .cfg_wrap       (route_wrap),
     .next_lookahead (d_next_lookahead)
   );
 
@@ -325,8 +356,10 @@ module flit_buffer
   assign land_tail  = flight_tail;
   assign land_raw   = flight_raw;
 
+  assign land_lookahead = (flight_head && port_missing[flight_port]) ? own_port : flight_port;
+
   route_class u_class_land (
-    .lookahead   (flight_port),
+    .lookahead   (land_lookahead),
     .dateline_in (flight_vc[0]),
     .port_select (port_select),
     .cfg_coord   (route_coord),
@@ -335,7 +368,7 @@ module flit_buffer
     .turn_back   (land_turn_back)
   );
 
-  assign land_route = {land_turn_back, flight_port, land_dateline};
+  assign land_route = {land_turn_back, land_lookahead, land_dateline};
 
   assign stage_refill_valid = flight_valid;
   assign stage_refill_vc    = flight_vc;
diff --git a/rtl/route_decode.sv b/rtl/route_decode.sv
index 82916fd..5bc076e 100644
--- a/rtl/route_decode.sv
+++ b/rtl/route_decode.sv
@@ -3,6 +3,7 @@ module route_decode (
   input  logic [15:0] header,
   input  logic [11:0] cfg_coord,
   input  logic [11:0] cfg_size_m1,
+  input  logic [2:0]  cfg_wrap,
   output logic [2:0]  next_lookahead
 );
 
@@ -17,6 +18,7 @@ module route_decode (
   logic [2:0][3:0] next_node;
   logic [2:0][3:0] dest;
   logic [2:0]      differs;
+  logic [2:0]      above;
   logic [2:0]      go_plus;
 
   assign lookahead = header[15:13];
@@ -75,7 +77,10 @@ module route_decode (
     end
 
     assign twice      = {distance, 1'b0};
-    assign go_plus[d] = twice <= {1'b0, size};
+    assign above[d]   = dest[d] > next_node[d];
+
+    // A dimension without wraparound is a line, so go toward the destination.
+    assign go_plus[d] = cfg_wrap[d] ? twice <= {1'b0, size} : above[d];
   end
 
   // pick the next lookahead in dimension order
diff --git a/rtl/torus_ingress.sv b/rtl/torus_ingress.sv
index a99d1a1..8927570 100644
--- a/rtl/torus_ingress.sv
+++ b/rtl/torus_ingress.sv
@@ -96,11 +96,16 @@ module torus_ingress
   logic [2:0]                    cfg_port_next;
   logic [11:0]                   cfg_coord_next;
   logic [11:0]                   cfg_size_m1_next;
+  logic [2:0]                    cfg_wrap_next;
   logic [3:0]                    cfg_rowlim_next;
   logic [47:0]                   cfg_vc_depth_next;
   logic [31:0]                   cfg_xp_depth_next;
   logic [11:0]                   route_coord;
   logic [11:0]                   route_size_m1;
+  logic [2:0]                    route_wrap;
+  logic [NUM_PORT-1:0]           port_missing;
+  logic [2:0]                    own_port;
+  logic                          route_enable;
 
   // stage D
   logic                          d_valid;
@@ -268,6 +273,7 @@ module torus_ingress
     .cfg_port_next     (cfg_port_next),
     .cfg_coord_next    (cfg_coord_next),
     .cfg_size_m1_next  (cfg_size_m1_next),
+    .cfg_wrap_next     (cfg_wrap_next),
     .cfg_rowlim_next   (cfg_rowlim_next),
     .cfg_vc_depth_next (cfg_vc_depth_next),
     .cfg_xp_depth_next (cfg_xp_depth_next),
@@ -349,8 +355,13 @@ module torus_ingress
     .cfg_port_next          (cfg_port_next),
     .cfg_coord_next         (cfg_coord_next),
     .cfg_size_m1_next       (cfg_size_m1_next),
+    .cfg_wrap_next          (cfg_wrap_next),
     .route_coord            (route_coord),
     .route_size_m1          (route_size_m1),
+    .route_wrap             (route_wrap),
+    .port_missing           (port_missing),
+    .own_port               (own_port),
+    .route_enable           (route_enable),
     .d_keep                 (d_keep),
     .d_vc                   (d_vc),
     .d_head                 (d_head),
@@ -517,6 +528,11 @@ module torus_ingress
       .stage_refill_bank      (stage_refill_bank),
       .cfg_coord              (route_coord),
       .cfg_size_m1            (route_size_m1),
+      .cfg_wrap               (route_wrap),
+      .d_head                 (d_head),
+      .cfg_enable             (route_enable),
+      .port_missing           (port_missing),
+      .own_port               (own_port),
       .write_enable           (write_enable),
       .write_row              (write_row),
       .read_enable            (read_enable),
