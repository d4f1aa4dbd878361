diff --git a/model/rls_model_pkg.sv b/model/rls_model_pkg.sv
index ec3cfe3..49a627e 100644
--- a/model/rls_model_pkg.sv
+++ b/model/rls_model_pkg.sv
@@ -53,6 +53,7 @@ package rls_model_pkg;
   model_window_t windows [16];
   bit control_enable;
   bit [15:0] drain_cycles;
+  bit [23:0] timeout_tick;
   bit [5:0] credit_init;
   int streams = 64;
 
@@ -126,6 +127,7 @@ package rls_model_pkg;
       windows[w] = '{default: 0};
     control_enable = 0;
     drain_cycles = 16'd3000;
+    timeout_tick = 0;
     credit_init = 6'd16;
   endfunction
 
@@ -147,6 +149,7 @@ package rls_model_pkg;
     case (address)
       12'h004: control_enable = data[0];
       12'h00C: drain_cycles = data[15:0];
+      12'h020: timeout_tick = data[23:0];
       12'h010: credit_init = data[5:0];
       default: ;
     endcase
@@ -190,6 +193,10 @@ package rls_model_pkg;
       12'h010: data = {26'd0, credit_init};
       12'h014: data = 32'(streams);
       12'h018: return 0;
+      12'h020: data = {8'd0, timeout_tick};
+      12'h024: return 0;
+      12'h028: return 0;
+      12'h02C: return 0;
       12'h030: return 0;
       12'h034: return 0;
       12'h038: return 0;
diff --git a/rtl/cfg_registers.sv b/rtl/cfg_registers.sv
index e53f746..7040ac3 100644
--- a/rtl/cfg_registers.sv
+++ b/rtl/cfg_registers.sv
@@ -18,6 +18,15 @@ module cfg_registers
   // dropped responses
   input  logic [1:0]                        response_dropped,
 
+  // completion timeouts
+  input  logic                              rd_timeout_release,
+  input  logic                              rd_timeout_wait,
+  input  logic                              wr_timeout_walk,
+  input  logic                              wr_timeout_wait,
+  output logic                              timeout_tick,
+  output logic                              dest_clear_valid,
+  output logic [NODE_W-1:0]                 dest_clear_node,
+
   // read error log
   input  logic                              error_log_valid,
   input  logic [TAG_W-1:0]                  error_log_tag,
@@ -43,6 +52,9 @@ module cfg_registers
   output logic                              cfg_enable,
   output logic [15:0]                       cfg_drain_cycles,
   output logic [31:0]                       cfg_dropped,
+  output logic [TICK_W-1:0]                 cfg_timeout_tick,
+  output logic [31:0]                       cfg_rd_timeouts,
+  output logic [31:0]                       cfg_wr_timeouts,
   output logic                              cfg_error_valid,
   output logic [TAG_W-1:0]                  cfg_error_tag,
   output logic [NODE_W-1:0]                 cfg_error_node,
@@ -98,6 +110,8 @@ module cfg_registers
   logic                 select_error;
   logic                 select_drain;
   logic                 select_credit;
+  logic                 select_tick;
+  logic                 select_dest_failed;
   logic                 select_window;
   logic [WINDOW_W-1:0]  window_index;
   logic [2:0]           window_field;
@@ -107,6 +121,8 @@ module cfg_registers
   assign select_error = request_addr == REG_ERR_LOG[11:2];
   assign select_drain = request_addr == REG_DRAIN_CYCLES[11:2];
   assign select_credit = request_addr == REG_CREDIT_INIT[11:2];
+  assign select_tick = request_addr == REG_TIMEOUT_TICK[11:2];
+  assign select_dest_failed = request_addr == REG_DEST_FAILED[11:2];
   assign select_window = request_addr[9:8] == 2'b00 && (request_addr[7:6] == 2'b01 || request_addr[7:6] == 2'b10);
   assign window_index = {request_addr[7], request_addr[5:3]};
   assign window_field = request_addr[2:0];
@@ -136,18 +152,23 @@ module cfg_registers
   logic [31:0]                           control_word;
   logic [31:0]                           drain_word;
   logic [31:0]                           credit_word;
+  logic [31:0]                           tick_word;
+  logic [31:0]                           dest_failed_word;
   logic [31:0]                           window_control_word;
   /* verilator lint_on UNUSEDSIGNAL */
 
   assign control_word = merge({31'd0, cfg_enable}, request_wdata, byte_mask);
   assign drain_word = merge({16'd0, cfg_drain_cycles}, request_wdata, byte_mask);
   assign credit_word = merge({26'd0, credit_init}, request_wdata, byte_mask);
+  assign tick_word = merge({8'd0, cfg_timeout_tick}, request_wdata, byte_mask);
+  assign dest_failed_word = merge(32'd0, request_wdata, byte_mask);
 
   always_ff @(posedge config_clk) begin
     if (!reset_n) begin
       cfg_enable <= 1'b0;
       cfg_drain_cycles <= DRAIN_CYCLES_RESET;
       credit_init <= CREDIT_INIT_RESET;
+      cfg_timeout_tick <= '0;
     end else if (take_write) begin
       if (select_control) begin
         cfg_enable <= control_word[0];
@@ -158,6 +179,9 @@ module cfg_registers
       if (select_credit) begin
         credit_init <= credit_word[DEST_CREDIT_W-1:0];
       end
+      if (select_tick) begin
+        cfg_timeout_tick <= tick_word[TICK_W-1:0];
+      end
     end
   end
 
@@ -306,6 +330,82 @@ module cfg_registers
     end
   end
 
+  // completion timeout tick
+  // Periods below TICK_MIN run at TICK_MIN. A write of the register restarts
+  // the count, and zero stops the ticks.
+  logic              tick_clk;
+  logic              tick_enabled;
+  logic              tick_restart;
+  logic [TICK_W-1:0] tick_period;
+  logic [TICK_W-1:0] tick_count;
+
+  assign tick_restart = take_write && select_tick;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      tick_enabled <= 1'b0;
+      timeout_tick <= 1'b0;
+    end else begin
+      tick_enabled <= cfg_timeout_tick != '0;
+      timeout_tick <= tick_enabled && !tick_restart && tick_count >= tick_period;
+    end
+    tick_period <= cfg_timeout_tick < TICK_MIN ? TICK_MIN : cfg_timeout_tick;
+  end
+
+  clock_gate u_tick_gate (
+    .clk         (clk),
+    .enable      (tick_enabled || tick_restart || !reset_n),
+    .test_enable (test_enable),
+    .gated_clk   (tick_clk)
+  );
+
+  always_ff @(posedge tick_clk) begin
+    if (!reset_n || tick_restart || tick_count >= tick_period) begin
+      tick_count <= TICK_W'(1);
+    end else begin
+      tick_count <= tick_count + 1'b1;
+    end
+  end
+
+  // timeout counters, saturating
+  logic        timeouts_clk;
+  logic [1:0]  rd_timeouts_added;
+  logic [1:0]  wr_timeouts_added;
+  logic [32:0] rd_timeouts_sum;
+  logic [32:0] wr_timeouts_sum;
+
+  assign rd_timeouts_added = {1'b0, rd_timeout_release} + {1'b0, rd_timeout_wait};
+  assign wr_timeouts_added = {1'b0, wr_timeout_walk} + {1'b0, wr_timeout_wait};
+  assign rd_timeouts_sum = {1'b0, cfg_rd_timeouts} + 33'(rd_timeouts_added);
+  assign wr_timeouts_sum = {1'b0, cfg_wr_timeouts} + 33'(wr_timeouts_added);
+
+  clock_gate u_timeouts_gate (
+    .clk         (clk),
+    .enable      (rd_timeouts_added != 2'd0 || wr_timeouts_added != 2'd0 || !reset_n),
+    .test_enable (test_enable),
+    .gated_clk   (timeouts_clk)
+  );
+
+  always_ff @(posedge timeouts_clk) begin
+    if (!reset_n) begin
+      cfg_rd_timeouts <= '0;
+      cfg_wr_timeouts <= '0;
+    end else begin
+      cfg_rd_timeouts <= rd_timeouts_sum[32] ? '1 : rd_timeouts_sum[31:0];
+      cfg_wr_timeouts <= wr_timeouts_sum[32] ? '1 : wr_timeouts_sum[31:0];
+    end
+  end
+
+  // clear a failed destination
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dest_clear_valid <= 1'b0;
+    end else begin
+      dest_clear_valid <= take_write && select_dest_failed && dest_failed_word[31];
+    end
+    dest_clear_node <= dest_failed_word[NODE_W-1:0];
+  end
+
   // read error log: hold the first error until software clears it
   logic error_clk;
   logic error_clear;
diff --git a/rtl/cfg_slave.sv b/rtl/cfg_slave.sv
index a0a5e1e..0135fe0 100644
--- a/rtl/cfg_slave.sv
+++ b/rtl/cfg_slave.sv
@@ -48,6 +48,11 @@ module cfg_slave
   input  logic [15:0]                       cfg_drain_cycles,
   input  logic [DEST_CREDIT_W-1:0]          credit_init,
   input  logic [31:0]                       cfg_dropped,
+  input  logic [TICK_W-1:0]                 cfg_timeout_tick,
+  input  logic [31:0]                       cfg_rd_timeouts,
+  input  logic [31:0]                       cfg_wr_timeouts,
+  input  logic                              cfg_dest_failed_any,
+  input  logic [NODE_W-1:0]                 cfg_dest_failed_node,
   input  logic                              cfg_error_valid,
   input  logic [TAG_W-1:0]                  cfg_error_tag,
   input  logic [NODE_W-1:0]                 cfg_error_node,
@@ -218,6 +223,10 @@ module cfg_slave
         REG_CREDIT_INIT: read_word = {26'd0, credit_init};
         REG_STREAMS: read_word = 32'(STREAMS);
         REG_DROPPED: read_word = cfg_dropped;
+        REG_TIMEOUT_TICK: read_word = {8'd0, cfg_timeout_tick};
+        REG_RD_TIMEOUTS: read_word = cfg_rd_timeouts;
+        REG_WR_TIMEOUTS: read_word = cfg_wr_timeouts;
+        REG_DEST_FAILED: read_word = {cfg_dest_failed_any, 25'd0, cfg_dest_failed_node};
         REG_ERR_LOG: read_word = {8'd0, cfg_error_tag, 2'd0, cfg_error_node, 7'd0, cfg_error_valid};
         REG_ERR_ADDR_LO: read_word = cfg_error_addr[31:0];
         REG_ERR_ADDR_HI: read_word = {16'd0, cfg_error_addr[ADDR_W-1:32]};
diff --git a/rtl/issue_stage.sv b/rtl/issue_stage.sv
index b7f9f40..e4c3cc5 100644
--- a/rtl/issue_stage.sv
+++ b/rtl/issue_stage.sv
@@ -16,6 +16,21 @@ module issue_stage
   input  logic                           dest_credit_valid,
   input  logic [NODE_W-1:0]              dest_credit_node,
 
+  // completion timeout
+  input  logic                           timeout_tick,
+  input  logic [15:0]                    drain_cycles,
+  input  logic                           rd_expire_valid,
+  input  logic                           wr_expire_valid,
+  input  logic [TAG_W-1:0]               expire_tag,
+  input  logic [TAG_W-1:0]               rd_poison_tag,
+  output logic                           rd_poison_hit,
+  input  logic                           dest_clear_valid,
+  input  logic [NODE_W-1:0]              dest_clear_node,
+  output logic                           dest_failed_any,
+  output logic [NODE_W-1:0]              dest_failed_node,
+  output logic                           rd_timeout_wait,
+  output logic                           wr_timeout_wait,
+
   // read packet
   input  logic                           rd_pkt_valid,
   input  logic [STREAM_W-1:0]            rd_pkt_stream,
@@ -92,6 +107,7 @@ module issue_stage
   input  logic                           frame_wr_ready,
   output logic                           frame_valid,
   output logic                           frame_write,
+  output logic                           frame_drop,
   output logic [NODE_W-1:0]              frame_node,
   output logic [PORT_W-1:0]              frame_port,
   output logic [ADDR_W-1:0]              frame_addr,
@@ -122,12 +138,19 @@ module issue_stage
   logic [1:0]                    tag_ready;
   logic [1:0][TAG_W-1:0]         tag_next;
   logic [1:0][GEN_W-1:0]         tag_generation;
+  logic [1:0]                    tag_expired;
+  logic [1:0][TAGS-1:0]          tag_quarantine;
+  logic [1:0]                    quarantine_enter;
+  logic                          quarantine_release;
 
   assign tag_returned = {wr_tag_free_valid, rd_tag_free_valid};
+  assign tag_expired = {wr_expire_valid, rd_expire_valid};
   assign tag_returned_tag = {wr_tag_free_tag, rd_tag_free_tag};
 
   for (genvar t = 0; t < 2; t++) begin : g_tags
     logic [TAGS-1:0]          free_map;
+    logic [TAGS-1:0]          quarantine;
+    logic [TAGS-1:0]          available;
     logic [GROUPS-1:0]        group_any;
     logic [GROUPS-1:0]        group_first;
     logic [GROUP_W-1:0]       group_index;
@@ -145,10 +168,31 @@ module issue_stage
     logic [TAG_W-1:0]         stay_tag;
     logic [GEN_W-1:0]         generation [TAGS];
 
+    // An expired tag is marked until the quarantine after its return ends, and
+    // the search skips it while it is free.
+    assign available = free_map & ~quarantine;
+
+    always_ff @(posedge clk) begin
+      if (rst_q) begin
+        quarantine <= '0;
+      end else begin
+        for (int i = 0; i < TAGS; i++) begin
+          if (tag_expired[t] && expire_tag == TAG_W'(i)) begin
+            quarantine[i] <= 1'b1;
+          end else if (quarantine_release && free_map[i]) begin
+            quarantine[i] <= 1'b0;
+          end
+        end
+      end
+    end
+
+    assign tag_quarantine[t] = quarantine;
+    assign quarantine_enter[t] = tag_returned[t] && quarantine[tag_returned_tag[t]];
+
     // search in two cycles: pick a group of 16 with a free tag, then the lowest free tag in it
     always_comb begin
       for (int g = 0; g < GROUPS; g++) begin
-        group_any[g] = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
+        group_any[g] = |available[g*GROUP_SIZE +: GROUP_SIZE];
       end
     end
 
@@ -174,7 +218,7 @@ module issue_stage
     end
 
     // the group may have emptied since it was picked; the search then skips a cycle
-    assign group_bits = free_map[search_group*GROUP_SIZE +: GROUP_SIZE];
+    assign group_bits = available[search_group*GROUP_SIZE +: GROUP_SIZE];
     assign bit_first = group_bits & (~group_bits + 1'b1);
 
     always_comb begin
@@ -281,6 +325,31 @@ module issue_stage
     end
   end
 
+  // The quarantine ends DRAIN_CYCLES after the last tag entered it, which
+  // outlasts the fabric's packet lifetime.
+  logic        quarantine_busy;
+  logic        quarantine_done;
+  logic [15:0] quarantine_count;
+
+  assign quarantine_done = quarantine_count >= drain_cycles;
+
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      quarantine_busy <= 1'b0;
+      quarantine_release <= 1'b0;
+    end else begin
+      quarantine_busy <= quarantine_enter != '0 || (quarantine_busy && !quarantine_done);
+      quarantine_release <= quarantine_enter == '0 && quarantine_busy && quarantine_done;
+    end
+    if (quarantine_enter != '0) begin
+      quarantine_count <= 16'd1;
+    end else if (quarantine_busy) begin
+      quarantine_count <= quarantine_count + 16'd1;
+    end
+  end
+
+  assign rd_poison_hit = tag_quarantine[0][rd_poison_tag];
+
   // ------------------------------------------------------------------
   // Destination credit pools
 
@@ -289,8 +358,16 @@ module issue_stage
   logic                                credit_take;
   logic                                grant_rd;
   logic                                grant_wr;
+  logic [NODES-1:0]                    failed;
+  logic                                rd_local;
+  logic                                wr_local;
+  logic                                write_drop;
 
-  assign credit_take = (grant_rd & ~rd_pkt_error) | (grant_wr & ~wr_pkt_error);
+  // a packet to a failed destination completes at issue without a credit
+  assign rd_local = |(failed & rd_pkt_node_select);
+  assign wr_local = |(failed & wr_pkt_node_select);
+  assign credit_take = (grant_rd & ~rd_pkt_error & ~rd_local) | (grant_wr & ~wr_pkt_error & ~wr_local);
+  assign write_drop = grant_wr & wr_local;
 
   // Read, test, decrement and refill in one cycle so back-to-back packets see the new count. The refilled
   // count and its decrement are formed ahead, so the late grant only selects between them. The splitters
@@ -307,8 +384,8 @@ module issue_stage
 
         refilled = pool[d] + DEST_CREDIT_W'(dest_credit_valid & (dest_credit_node == NODE_W'(d)));
         taken = refilled - 1'b1;
-        take = (grant_rd & rd_pkt_node_select[d]) | (grant_wr & wr_pkt_node_select[d]);
-        if (pool_load) begin
+        take = ((grant_rd & rd_pkt_node_select[d]) | (grant_wr & wr_pkt_node_select[d])) & ~failed[d];
+        if (pool_load || (dest_clear_valid && dest_clear_node == NODE_W'(d))) begin
           pool[d] <= credit_init;
           pool_nonzero[d] <= credit_init != '0;
         end else begin
@@ -327,9 +404,9 @@ module issue_stage
   logic prefer_read;
 
   assign rd_can = rd_pkt_valid & running & tag_ready[0]
-                & (rd_pkt_error | (|(pool_nonzero & rd_pkt_node_select) & frame_rd_ready));
+                & (rd_pkt_error | rd_local | (|(pool_nonzero & rd_pkt_node_select) & frame_rd_ready));
   assign wr_can = wr_pkt_valid & running & tag_ready[1]
-                & (wr_pkt_error | (|(pool_nonzero & wr_pkt_node_select) & frame_wr_ready));
+                & (wr_pkt_error | ((wr_local | |(pool_nonzero & wr_pkt_node_select)) & frame_wr_ready));
   assign grant_rd = rd_can & (~wr_can | prefer_read);
   assign grant_wr = wr_can & ~grant_rd;
   assign rd_pkt_take = grant_rd;
@@ -344,6 +421,67 @@ module issue_stage
     end
   end
 
+  // ------------------------------------------------------------------
+  // Credit waits and failed destinations
+
+  // A packet still waiting for its credit at the second tick expires and marks its destination failed.
+  logic rd_waiting;
+  logic wr_waiting;
+  logic rd_wait_aged;
+  logic wr_wait_aged;
+  logic rd_wait_expire;
+  logic wr_wait_expire;
+
+  assign rd_waiting = rd_pkt_valid & running & ~rd_pkt_error & ~rd_local & ~|(pool_nonzero & rd_pkt_node_select);
+  assign wr_waiting = wr_pkt_valid & running & ~wr_pkt_error & ~wr_local & ~|(pool_nonzero & wr_pkt_node_select);
+  assign rd_wait_expire = rd_waiting & rd_wait_aged & timeout_tick;
+  assign wr_wait_expire = wr_waiting & wr_wait_aged & timeout_tick;
+
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      rd_wait_aged <= 1'b0;
+      wr_wait_aged <= 1'b0;
+      rd_timeout_wait <= 1'b0;
+      wr_timeout_wait <= 1'b0;
+    end else begin
+      rd_wait_aged <= rd_waiting & (rd_wait_aged | timeout_tick);
+      wr_wait_aged <= wr_waiting & (wr_wait_aged | timeout_tick);
+      rd_timeout_wait <= rd_wait_expire;
+      wr_timeout_wait <= wr_wait_expire;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_q) begin
+      failed <= '0;
+    end else begin
+      for (int d = 0; d < NODES; d++) begin
+        if ((rd_wait_expire & rd_pkt_node_select[d]) | (wr_wait_expire & wr_pkt_node_select[d])) begin
+          failed[d] <= 1'b1;
+        end else if (dest_clear_valid && dest_clear_node == NODE_W'(d)) begin
+          failed[d] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // lowest failed destination for read back
+  logic [NODE_W-1:0] failed_lowest;
+
+  always_comb begin
+    failed_lowest = '0;
+    for (int d = NODES - 1; d >= 0; d--) begin
+      if (failed[d]) begin
+        failed_lowest = NODE_W'(d);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    dest_failed_any <= |failed;
+    dest_failed_node <= failed_lowest;
+  end
+
   // ------------------------------------------------------------------
   // Read window per stream: occupancy and next arrival slot
 
@@ -409,22 +547,22 @@ module issue_stage
     end else begin
       rd_issue_valid <= grant_rd;
       wr_issue_valid <= grant_wr;
-      frame_valid <= credit_take;
+      frame_valid <= credit_take | write_drop;
     end
   end
 
   clock_gate u_rd_event_gate (.clk(clk), .enable(grant_rd), .test_enable(test_enable), .gated_clk(rd_event_clk));
   clock_gate u_wr_event_gate (.clk(clk), .enable(grant_wr), .test_enable(test_enable), .gated_clk(wr_event_clk));
-  clock_gate u_frame_gate (.clk(clk), .enable(credit_take), .test_enable(test_enable), .gated_clk(frame_clk));
+  clock_gate u_frame_gate (.clk(clk), .enable(credit_take | write_drop), .test_enable(test_enable), .gated_clk(frame_clk));
 
   always_ff @(posedge rd_event_clk) begin
     rd_issue_ttag <= rd_ttag;
     rd_issue_beat <= rd_pkt_beat;
     rd_issue_count <= rd_pkt_count;
     rd_issue_last <= rd_pkt_last;
-    rd_issue_error <= rd_pkt_error;
-    rd_issue_resp <= rd_pkt_resp;
-    rd_issue_len <= rd_pkt_len;
+    rd_issue_error <= rd_pkt_error | rd_local;
+    rd_issue_resp <= rd_local ? RESP_SLVERR : rd_pkt_resp;
+    rd_issue_len <= rd_local ? LEN_W'(rd_pkt_count) : rd_pkt_len;
     rd_issue_id <= rd_pkt_id;
     rd_issue_node <= rd_pkt_node;
     rd_issue_addr <= rd_pkt_addr;
@@ -433,8 +571,8 @@ module issue_stage
   always_ff @(posedge wr_event_clk) begin
     wr_issue_ttag <= wr_ttag;
     wr_issue_last <= wr_pkt_last;
-    wr_issue_error <= wr_pkt_error;
-    wr_issue_resp <= wr_pkt_resp;
+    wr_issue_error <= wr_pkt_error | wr_local;
+    wr_issue_resp <= wr_local ? RESP_SLVERR : wr_pkt_resp;
     wr_issue_id <= wr_pkt_id;
     wr_issue_group <= wr_pkt_group;
     wr_issue_node <= wr_pkt_node;
@@ -443,6 +581,7 @@ module issue_stage
 
   always_ff @(posedge frame_clk) begin
     frame_write <= grant_wr;
+    frame_drop <= write_drop;
     frame_node <= grant_wr ? wr_pkt_node : rd_pkt_node;
     frame_port <= grant_wr ? wr_pkt_port : rd_pkt_port;
     frame_addr <= grant_wr ? wr_pkt_addr : rd_pkt_addr;
diff --git a/rtl/read_releaser.sv b/rtl/read_releaser.sv
index eebddab..23f2b98 100644
--- a/rtl/read_releaser.sv
+++ b/rtl/read_releaser.sv
@@ -30,6 +30,13 @@ module read_releaser
   input  logic [SLOT_W-1:0]   arrival_slot,
   input  logic                arrival_error,
 
+  // expired packets
+  input  logic                rd_expire_valid,
+  input  logic [TAG_W-1:0]    expire_tag,
+  output logic [TAG_W-1:0]    rd_poison_tag,
+  input  logic                rd_poison_hit,
+  output logic                rd_timeout_release,
+
   // reads of the reassembly buffer, one bank group at a time
   output logic [BEATS-1:0]    bank_read_group,
   output logic [TAG_W-1:0]    bank_read_tag,
@@ -154,6 +161,7 @@ module read_releaser
   logic [STREAMS-1:0]     head_valid;
   logic [STREAMS-1:0]     follow_pending;
   logic [STREAMS-1:0]     head_error;
+  logic [STREAMS-1:0]     head_poison;
   logic [STREAMS-1:0]     idle;
   logic [SLOT_W-1:0]      head_slot [STREAMS];
   logic [TAG_W-1:0]       head_tag [STREAMS];
@@ -168,6 +176,7 @@ module read_releaser
   logic [STREAMS-1:0] ready;
   logic [STREAMS-1:0] ready_ends;
   logic [1:0]         ready_more [STREAMS];
+  logic [BEATS-1:0]   ready_missing [STREAMS];
   logic [LEN_W-1:0]   stream_more [STREAMS];
   logic [LEN_W-1:0]   stream_run_left [STREAMS];
   logic [STREAMS-1:0] stream_more_any;
@@ -185,6 +194,7 @@ module read_releaser
   logic [BEAT_W-1:0]    grant_beat;
   logic [SLOT_W-1:0]    grant_slot;
   logic                 grant_error;
+  logic [BEATS-1:0]     grant_missing;
   logic                 grant_ends;
   logic                 grant_ahead;
   logic [LEN_W-1:0]     grant_run_left;
@@ -197,6 +207,7 @@ module read_releaser
   logic [BEAT_W-1:0]   run_beat;
   logic [LEN_W-1:0]    run_left;
   logic                run_zero;
+  logic [BEATS-1:0]    run_missing;
   logic                run_ends;
   logic                run_continue;
   logic                emit;
@@ -208,6 +219,7 @@ module read_releaser
   logic [TAG_W-1:0]    release_tag;
   logic [BEAT_W-1:0]   release_beat;
   logic                release_zero;
+  logic                release_missing;
   logic                release_first;
   logic                release_end;
 
@@ -258,6 +270,7 @@ module read_releaser
   link_t               link_load_forward;
   link_t               link_data;
   link_t               link_word;
+  logic                link_poison;
 
   // context port
   logic                context_read;
@@ -295,6 +308,7 @@ module read_releaser
   logic                fetch_zero;
   logic                fetch_end;
   logic                fetch_error;
+  logic                fetch_missing;
   logic                fetch_hit;
   beat_context_t       fetch_forward;
   beat_context_t       beat_context_data;
@@ -306,17 +320,42 @@ module read_releaser
   logic                out_zero;
   logic                out_end;
   logic                out_error;
+  logic                out_missing;
 
   // beat error flags per tag
   logic [BEATS-1:0] beat_error [RD_TAGS];
 
+  // An arrival for a slot that its stream has already released is dropped.
+  // Only a beat checked just before its packet expired can land that late.
+  logic [SLOT_W-1:0] arrival_head_slot;
+  logic [SLOT_W-1:0] arrival_ahead;
+  logic              arrival_idle;
+  logic [SLOT_W-1:0] arrival_distance;
+  logic              arrival_open;
+
+  always_comb begin
+    arrival_head_slot = '0;
+    arrival_ahead = '0;
+    arrival_idle = 1'b0;
+    for (int s = 0; s < STREAMS; s++) begin
+      if (arrival_stream == STREAM_W'(s)) begin
+        arrival_head_slot = arrival_head_slot | head_slot[s];
+        arrival_ahead = arrival_ahead | ahead[s];
+        arrival_idle = arrival_idle | idle[s];
+      end
+    end
+  end
+
+  assign arrival_distance = arrival_slot - arrival_head_slot;
+  assign arrival_open = !arrival_idle && arrival_distance <= arrival_ahead;
+
   // window decodes shared by every stream
   logic [WINDOW_BITS-1:0] set_select;
   logic [SLOTS-1:0]       clear_select;
 
   always_comb begin
     set_select = '0;
-    set_select[{arrival_slot, arrival_offset}] = 1'b1;
+    set_select[{arrival_slot, arrival_offset}] = arrival_open;
     clear_select = '0;
     clear_select[clear_slot] = 1'b1;
   end
@@ -331,6 +370,8 @@ module read_releaser
     logic [BEAT_W-1:0] span;
     logic [BEATS-1:0] present;
     logic complete;
+    logic [BEATS-1:0] missing;
+    logic poison_hit;
     logic done;
     logic advance;
     logic link_hit;
@@ -375,16 +416,28 @@ module read_releaser
                       && (present[2] || span < 2'd2)
                       && (present[3] || span != 2'd3);
 
+    // an expired head releases every remaining beat, and those not arrived go out as errors
+    for (genvar b = 0; b < BEATS; b++) begin : g_missing
+      assign missing[b] = head_poison[s] && !nibble[b] && BEAT_W'(b) >= head_beat[s] && BEAT_W'(b) <= head_end[s];
+    end
+
     // A granted stream is not ready in the next cycle, because its ready bit
     // was computed from the head before the grant.
     always_ff @(posedge clk) begin
       if (!reset_n) begin
         ready[s] <= 1'b0;
       end else begin
-        ready[s] <= head_valid[s] && (head_error[s] || present[0]) && !grant[s];
+        ready[s] <= head_valid[s] && (head_error[s] || head_poison[s] || present[0]) && !grant[s];
       end
-      ready_ends[s] <= head_error[s] || complete;
-      ready_more[s] <= head_error[s] ? 2'd0 : 2'(present[1]) + 2'(present[2]) + 2'(present[3]);
+      ready_ends[s] <= head_error[s] || head_poison[s] || complete;
+      if (head_error[s]) begin
+        ready_more[s] <= 2'd0;
+      end else if (head_poison[s]) begin
+        ready_more[s] <= span;
+      end else begin
+        ready_more[s] <= 2'(present[1]) + 2'(present[2]) + 2'(present[3]);
+      end
+      ready_missing[s] <= missing;
     end
 
     // run length after a grant, formed per stream ahead of the pick
@@ -400,6 +453,7 @@ module read_releaser
     assign event_load = issue_hit[s] && (idle[s] || (done && ahead[s] == '0));
     assign event_behind = issue_hit[s] && !event_load;
     assign follow_start = done && ahead[s] != '0;
+    assign poison_hit = rd_expire_valid && expire_tag == head_tag[s];
 
     always_ff @(posedge clk) begin
       if (!reset_n) begin
@@ -438,6 +492,13 @@ module read_releaser
       if (issue_hit[s]) begin
         tail_tag[s] <= issue.tag;
       end
+      if (event_load) begin
+        head_poison[s] <= 1'b0;
+      end else if (link_hit) begin
+        head_poison[s] <= link_poison;
+      end else if (poison_hit) begin
+        head_poison[s] <= 1'b1;
+      end
     end
   end
 
@@ -457,6 +518,7 @@ module read_releaser
     grant_beat = '0;
     grant_slot = '0;
     grant_error = 1'b0;
+    grant_missing = '0;
     grant_ends = 1'b0;
     grant_ahead = 1'b0;
     grant_run_left = '0;
@@ -468,6 +530,7 @@ module read_releaser
         grant_beat = grant_beat | head_beat[s];
         grant_slot = grant_slot | head_slot[s];
         grant_error = grant_error | head_error[s];
+        grant_missing = grant_missing | ready_missing[s];
         grant_ends = grant_ends | ready_ends[s];
         grant_ahead = grant_ahead | (ahead[s] != '0);
       end
@@ -505,8 +568,8 @@ module read_releaser
       end
       release_valid <= emit;
       for (int b = 0; b < BEATS; b++) begin
-        release_group[b] <= (grant_valid && !grant_error && grant_beat == BEAT_W'(b))
-                            || (run_continue && !run_zero && run_beat == BEAT_W'(b));
+        release_group[b] <= (grant_valid && !grant_error && !grant_missing[b] && grant_beat == BEAT_W'(b))
+                            || (run_continue && !run_zero && !run_missing[b] && run_beat == BEAT_W'(b));
       end
       release_first <= grant_valid;
     end
@@ -519,11 +582,13 @@ module read_releaser
       run_beat <= grant_beat + 1'b1;
       run_left <= grant_run_left;
       run_zero <= grant_error;
+      run_missing <= grant_missing;
       run_ends <= grant_ends;
       release_stream <= grant_stream;
       release_tag <= grant_tag;
       release_beat <= grant_beat;
       release_zero <= grant_error;
+      release_missing <= grant_missing[grant_beat];
       release_end <= grant_ends && !grant_more_any;
     end else if (run_continue) begin
       run_beat <= run_beat + 1'b1;
@@ -532,6 +597,7 @@ module read_releaser
       release_tag <= run_tag;
       release_beat <= run_beat;
       release_zero <= run_zero;
+      release_missing <= run_missing[run_beat];
       release_end <= run_ends && run_left == '0;
     end
   end
@@ -676,6 +742,19 @@ module read_releaser
 
   assign link_word = link_load_hit ? link_load_forward : link_data;
 
+  // a head loaded from its link asks whether its tag has expired
+  assign rd_poison_tag = link_word.tag;
+  assign link_poison = rd_poison_hit || (rd_expire_valid && expire_tag == link_word.tag);
+
+  // count an expired packet that returns a beat it never received
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      rd_timeout_release <= 1'b0;
+    end else begin
+      rd_timeout_release <= grant_valid && grant_missing != '0;
+    end
+  end
+
   // context port, read first, writes wait in two entries
   // a first beat is always a valid one
   assign context_read = release_first;
@@ -817,6 +896,7 @@ module read_releaser
       fetch_zero <= release_zero;
       fetch_end <= release_end;
       fetch_error <= beat_error[release_tag][release_beat];
+      fetch_missing <= release_missing;
       fetch_tag <= release_tag;
     end
     if (context_read) begin
@@ -860,19 +940,20 @@ module read_releaser
       out_zero <= fetch_zero;
       out_end <= fetch_end;
       out_error <= fetch_error;
+      out_missing <= fetch_missing;
       out_tag <= fetch_tag;
     end
   end
 
   assign r_beat_valid = out_valid;
   assign r_beat_id = beat_context.id;
-  assign r_beat_resp = out_zero ? beat_context.resp : (out_error ? RESP_SLVERR : RESP_OKAY);
+  assign r_beat_resp = out_zero ? beat_context.resp : ((out_error || out_missing) ? RESP_SLVERR : RESP_OKAY);
   assign r_beat_last = out_end && beat_context.last;
   assign rd_burst_done_valid = out_valid && out_end && beat_context.last;
   assign rd_burst_done_stream = out_stream;
 
   // log a beat that the fabric returned in error; error bursts have no node or address
-  assign error_log_valid = out_valid && !out_zero && out_error;
+  assign error_log_valid = out_valid && !out_zero && !out_missing && out_error;
   assign error_log_tag = out_tag;
   assign error_log_node = beat_log.node;
   assign error_log_addr = beat_log.addr;
diff --git a/rtl/rls_initiator.sv b/rtl/rls_initiator.sv
index 43ec470..ad1768b 100644
--- a/rtl/rls_initiator.sv
+++ b/rtl/rls_initiator.sv
@@ -175,6 +175,24 @@ module rls_initiator
   logic [NODE_W-1:0]                  cfg_error_node;
   logic [ADDR_W-1:0]                  cfg_error_addr;
 
+  // completion timeout
+  logic                               timeout_tick;
+  logic                               rd_expire_valid;
+  logic                               wr_expire_valid;
+  logic [TAG_W-1:0]                   expire_tag;
+  logic [TAG_W-1:0]                   rd_poison_tag;
+  logic                               rd_poison_hit;
+  logic                               dest_clear_valid;
+  logic [NODE_W-1:0]                  dest_clear_node;
+  logic                               dest_failed_any;
+  logic [NODE_W-1:0]                  dest_failed_node;
+  logic                               rd_timeout_wait;
+  logic                               wr_timeout_wait;
+  logic                               rd_timeout_release;
+  logic [TICK_W-1:0]                  cfg_timeout_tick;
+  logic [31:0]                        cfg_rd_timeouts;
+  logic [31:0]                        cfg_wr_timeouts;
+
   // AXI4 lookups and queues
   localparam int AR_MAP_W = 92;
   logic [1:0]                             ar_held_valid;
@@ -259,6 +277,7 @@ module rls_initiator
   logic                               frame_wr_ready;
   logic                               frame_valid;
   logic                               frame_write;
+  logic                               frame_drop;
   logic [NODE_W-1:0]                  frame_node;
   logic [PORT_W-1:0]                  frame_port;
   logic [ADDR_W-1:0]                  frame_addr;
@@ -587,6 +606,19 @@ module rls_initiator
     .credit_init           (credit_init),
     .dest_credit_valid     (dest_credit_valid),
     .dest_credit_node      (dest_credit_node),
+    .timeout_tick          (timeout_tick),
+    .drain_cycles          (cfg_drain_cycles),
+    .rd_expire_valid       (rd_expire_valid),
+    .wr_expire_valid       (wr_expire_valid),
+    .expire_tag            (expire_tag),
+    .rd_poison_tag         (rd_poison_tag),
+    .rd_poison_hit         (rd_poison_hit),
+    .dest_clear_valid      (dest_clear_valid),
+    .dest_clear_node       (dest_clear_node),
+    .dest_failed_any       (dest_failed_any),
+    .dest_failed_node      (dest_failed_node),
+    .rd_timeout_wait       (rd_timeout_wait),
+    .wr_timeout_wait       (wr_timeout_wait),
     .rd_pkt_valid          (rd_pkt_valid),
     .rd_pkt_stream         (rd_pkt_stream),
     .rd_pkt_id             (rd_pkt_id),
@@ -650,6 +682,7 @@ module rls_initiator
     .frame_wr_ready        (frame_wr_ready),
     .frame_valid           (frame_valid),
     .frame_write           (frame_write),
+    .frame_drop            (frame_drop),
     .frame_node            (frame_node),
     .frame_port            (frame_port),
     .frame_addr            (frame_addr),
@@ -665,6 +698,7 @@ module rls_initiator
     .test_enable    (scan_en),
     .frame_valid    (frame_valid),
     .frame_write    (frame_write),
+    .frame_drop     (frame_drop),
     .frame_node     (frame_node),
     .frame_port     (frame_port),
     .frame_addr     (frame_addr),
@@ -718,6 +752,10 @@ module rls_initiator
     .wr_issue_ttag     (wr_issue_ttag),
     .wr_issue_error    (wr_issue_error),
     .draining          (draining),
+    .timeout_tick      (timeout_tick),
+    .rd_expire_valid   (rd_expire_valid),
+    .wr_expire_valid   (wr_expire_valid),
+    .expire_tag        (expire_tag),
     .dest_credit_valid (dest_credit_valid),
     .dest_credit_node  (dest_credit_node),
     .ack_valid         (ack_valid),
@@ -784,6 +822,11 @@ module rls_initiator
     .arrival_stream        (arrival_stream),
     .arrival_slot          (arrival_slot),
     .arrival_error         (arrival_error),
+    .rd_expire_valid       (rd_expire_valid),
+    .expire_tag            (expire_tag),
+    .rd_poison_tag         (rd_poison_tag),
+    .rd_poison_hit         (rd_poison_hit),
+    .rd_timeout_release    (rd_timeout_release),
     .bank_read_group       (bank_read_group),
     .bank_read_tag         (bank_read_tag),
     .r_beat_valid          (r_beat_valid),
@@ -845,6 +888,13 @@ module rls_initiator
     .cfg_req_wstrb    (cfg_req_wstrb),
     .cfg_ack          (cfg_ack),
     .response_dropped (response_dropped),
+    .rd_timeout_release (rd_timeout_release),
+    .rd_timeout_wait  (rd_timeout_wait),
+    .wr_timeout_walk  (wr_expire_valid),
+    .wr_timeout_wait  (wr_timeout_wait),
+    .timeout_tick     (timeout_tick),
+    .dest_clear_valid (dest_clear_valid),
+    .dest_clear_node  (dest_clear_node),
     .error_log_valid  (error_log_valid),
     .error_log_tag    (error_log_tag),
     .error_log_node   (error_log_node),
@@ -863,6 +913,9 @@ module rls_initiator
     .cfg_enable       (cfg_enable),
     .cfg_drain_cycles (cfg_drain_cycles),
     .cfg_dropped      (cfg_dropped),
+    .cfg_timeout_tick (cfg_timeout_tick),
+    .cfg_rd_timeouts  (cfg_rd_timeouts),
+    .cfg_wr_timeouts  (cfg_wr_timeouts),
     .cfg_error_valid  (cfg_error_valid),
     .cfg_error_tag    (cfg_error_tag),
     .cfg_error_node   (cfg_error_node),
@@ -906,6 +959,11 @@ module rls_initiator
     .cfg_drain_cycles (cfg_drain_cycles),
     .credit_init      (credit_init),
     .cfg_dropped      (cfg_dropped),
+    .cfg_timeout_tick (cfg_timeout_tick),
+    .cfg_rd_timeouts  (cfg_rd_timeouts),
+    .cfg_wr_timeouts  (cfg_wr_timeouts),
+    .cfg_dest_failed_any (dest_failed_any),
+    .cfg_dest_failed_node (dest_failed_node),
     .cfg_error_valid  (cfg_error_valid),
     .cfg_error_tag    (cfg_error_tag),
     .cfg_error_node   (cfg_error_node),
diff --git a/rtl/rls_pkg.sv b/rtl/rls_pkg.sv
index 16fe4d6..00508b4 100644
--- a/rtl/rls_pkg.sv
+++ b/rtl/rls_pkg.sv
@@ -71,6 +71,7 @@ package rls_pkg;
   localparam logic [11:0] REG_TIMEOUT_TICK = 12'h020;
   localparam logic [11:0] REG_RD_TIMEOUTS = 12'h024;
   localparam logic [11:0] REG_WR_TIMEOUTS = 12'h028;
+  localparam logic [11:0] REG_DEST_FAILED = 12'h02C;
   localparam logic [11:0] REG_ERR_LOG = 12'h030;
   localparam logic [11:0] REG_ERR_ADDR_LO = 12'h034;
   localparam logic [11:0] REG_ERR_ADDR_HI = 12'h038;
@@ -79,4 +80,8 @@ package rls_pkg;
   localparam logic [15:0] DRAIN_CYCLES_RESET = 16'd3000;
   localparam logic [DEST_CREDIT_W-1:0] CREDIT_INIT_RESET = 6'd16;
 
+  // completion timeout
+  localparam int TICK_W = 24;
+  localparam logic [TICK_W-1:0] TICK_MIN = 24'd1024;
+
 endpackage
diff --git a/rtl/rx_parser.sv b/rtl/rx_parser.sv
index 5884815..aa1f229 100644
--- a/rtl/rx_parser.sv
+++ b/rtl/rx_parser.sv
@@ -33,6 +33,12 @@ module rx_parser
 
   input  logic                draining,
 
+  // completion timeout
+  input  logic                timeout_tick,
+  output logic                rd_expire_valid,
+  output logic                wr_expire_valid,
+  output logic [TAG_W-1:0]    expire_tag,
+
   // destination credits
   output logic                dest_credit_valid,
   output logic [NODE_W-1:0]   dest_credit_node,
@@ -205,8 +211,10 @@ module rx_parser
     head <= store_empty ? flit : store_out;
   end
 
-  // leave the queue when the beat's bank group has room
-  assign dequeue = head_valid && (!head.rd_valid || beat_ready[head.rd_beat]);
+  // leave the queue when the beat's bank group has room, and hold it for a cycle while a tag expires
+  logic expire_hold;
+
+  assign dequeue = head_valid && !expire_hold && (!head.rd_valid || beat_ready[head.rd_beat]);
 
   // RX credit as the entry leaves, the full queue depth after reset
   logic [STORE_PTR_W:0] credit_owed;
@@ -309,6 +317,74 @@ module rx_parser
   logic [TAG_GROUPS-1:0] ack_high;
   logic [GROUP_TAGS-1:0] ack_low;
 
+  // Completion timeout walk, one read and one write tag a cycle after each
+  // tick. A tag still outstanding at its second visit expires a cycle later
+  // through the clear or acknowledge path, which the held RX queue leaves free.
+  logic                  walk_valid;
+  logic [TAG_W-1:0]      walk_tag;
+  logic [TAG_GROUPS-1:0] walk_high;
+  logic [GROUP_TAGS-1:0] walk_low;
+  logic [RD_TAGS-1:0]    read_overdue;
+  logic [WR_TAGS-1:0]    write_overdue;
+  logic                  rd_candidate;
+  logic                  wr_candidate;
+  logic [TAG_W-1:0]      candidate_tag;
+  logic [TAG_GROUPS-1:0] candidate_high;
+  logic [GROUP_TAGS-1:0] candidate_low;
+  logic                  rd_fire;
+  logic                  wr_fire;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      walk_valid <= 1'b0;
+      walk_tag <= '0;
+    end else if (timeout_tick) begin
+      walk_valid <= 1'b1;
+      walk_tag <= '0;
+    end else if (walk_valid) begin
+      walk_valid <= walk_tag != TAG_W'(RD_TAGS - 1);
+      walk_tag <= walk_tag + 1'b1;
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < TAG_GROUPS; i++) begin
+      walk_high[i] = walk_valid && walk_tag[TAG_W-1:4] == 4'(i);
+      candidate_high[i] = candidate_tag[TAG_W-1:4] == 4'(i);
+    end
+    for (int i = 0; i < GROUP_TAGS; i++) begin
+      walk_low[i] = walk_tag[3:0] == 4'(i);
+      candidate_low[i] = candidate_tag[3:0] == 4'(i);
+    end
+  end
+
+  // an acknowledge already on its way wins over the expiry
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      rd_candidate <= 1'b0;
+      wr_candidate <= 1'b0;
+    end else begin
+      rd_candidate <= walk_valid && read_overdue[walk_tag];
+      wr_candidate <= walk_valid && write_overdue[walk_tag] && !(ack_valid && ack_tag == walk_tag);
+    end
+    candidate_tag <= walk_tag;
+  end
+
+  assign expire_hold = rd_candidate || wr_candidate;
+  assign rd_fire = rd_candidate;
+  assign wr_fire = wr_candidate && !(ack_valid && ack_tag == candidate_tag);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      rd_expire_valid <= 1'b0;
+      wr_expire_valid <= 1'b0;
+    end else begin
+      rd_expire_valid <= rd_fire;
+      wr_expire_valid <= wr_fire;
+    end
+    expire_tag <= candidate_tag;
+  end
+
   // check generation and expected beat
   logic [GEN_W-1:0] read_gen [RD_TAGS];
   logic [BEATS-1:0] read_expect [RD_TAGS];
@@ -323,7 +399,7 @@ module rx_parser
                    && !draining
                    && read_gen[head_rd.tag] == head_rd.gen
                    && (read_expect[head_rd.tag] & head_beat_bit) != '0
-                   && !(clear_valid && clear_tag == head_rd.tag && clear_beat == head_beat_bit);
+                   && !(clear_valid && clear_tag == head_rd.tag && (clear_beat & head_beat_bit) != '0);
   assign ack_pass = head.ack_valid
                     && !draining
                     && write_gen[head.ack_tag] == head.ack_gen
@@ -337,7 +413,7 @@ module rx_parser
     if (!reset_n) begin
       clear_valid <= 1'b0;
     end else begin
-      clear_valid <= beat_take;
+      clear_valid <= beat_take || rd_fire;
     end
   end
 
@@ -347,10 +423,18 @@ module rx_parser
       clear_beat <= head_beat_bit;
       clear_high <= head_rd_high;
       clear_low <= head_rd_low;
+    end else if (rd_fire) begin
+      clear_tag <= candidate_tag;
+      clear_beat <= '1;
+      clear_high <= candidate_high;
+      clear_low <= candidate_low;
     end
     if (dequeue && head.ack_valid) begin
       ack_high <= head_ack_high;
       ack_low <= head_ack_low;
+    end else if (wr_fire) begin
+      ack_high <= candidate_high;
+      ack_low <= candidate_low;
     end
   end
 
@@ -361,14 +445,14 @@ module rx_parser
 
     clock_gate u_read_gate (
       .clk         (clk),
-      .enable      (!reset_n || rd_issue_high[g] || (clear_valid && clear_high[g])),
+      .enable      (!reset_n || rd_issue_high[g] || (clear_valid && clear_high[g]) || walk_high[g]),
       .test_enable (test_enable),
       .gated_clk   (read_clk)
     );
 
     clock_gate u_write_gate (
       .clk         (clk),
-      .enable      (!reset_n || wr_issue_high[g] || (ack_valid && ack_high[g])),
+      .enable      (!reset_n || wr_issue_high[g] || (ack_valid && ack_high[g]) || walk_high[g]),
       .test_enable (test_enable),
       .gated_clk   (write_clk)
     );
@@ -380,6 +464,8 @@ module rx_parser
       logic [BEATS-1:0] tag_read_expect;
       logic [GEN_W-1:0] tag_write_gen;
       logic             tag_write_expect;
+      logic             tag_read_age;
+      logic             tag_write_age;
 
       always_ff @(posedge read_clk) begin
         if (!reset_n) begin
@@ -403,6 +489,25 @@ module rx_parser
         end
       end
 
+      // age: set at each walk visit, cleared by the issue
+      always_ff @(posedge read_clk) begin
+        if (rd_issue_high[g] && rd_issue_low[i]) begin
+          tag_read_age <= 1'b0;
+        end else if (walk_high[g] && walk_low[i]) begin
+          tag_read_age <= 1'b1;
+        end
+      end
+
+      always_ff @(posedge write_clk) begin
+        if (wr_issue_high[g] && wr_issue_low[i]) begin
+          tag_write_age <= 1'b0;
+        end else if (walk_high[g] && walk_low[i]) begin
+          tag_write_age <= 1'b1;
+        end
+      end
+
+      assign read_overdue[TAG] = tag_read_age && tag_read_expect != '0;
+      assign write_overdue[TAG] = tag_write_age && tag_write_expect;
       assign read_gen[TAG] = tag_read_gen;
       assign read_expect[TAG] = tag_read_expect;
       assign write_gen[TAG] = tag_write_gen;
@@ -431,7 +536,7 @@ module rx_parser
       ack_checked <= 1'b0;
       response_dropped <= 2'd0;
     end else begin
-      ack_valid <= ack_take;
+      ack_valid <= ack_take || wr_fire;
       beat_checked <= dequeue && head.rd_valid;
       ack_checked <= dequeue && head.ack_valid;
       response_dropped <= {1'b0, beat_checked && !clear_valid} + {1'b0, ack_checked && !ack_valid};
@@ -442,6 +547,9 @@ module rx_parser
     if (dequeue && head.ack_valid) begin
       ack_tag <= head.ack_tag;
       ack_error <= head.ack_error;
+    end else if (wr_fire) begin
+      ack_tag <= candidate_tag;
+      ack_error <= 1'b1;
     end
   end
 
diff --git a/rtl/tx_framer.sv b/rtl/tx_framer.sv
index d6936d9..3f3d3f0 100644
--- a/rtl/tx_framer.sv
+++ b/rtl/tx_framer.sv
@@ -10,6 +10,7 @@ module tx_framer
   // header from issue
   input  logic                 frame_valid,
   input  logic                 frame_write,
+  input  logic                 frame_drop,
   input  logic [NODE_W-1:0]    frame_node,
   input  logic [PORT_W-1:0]    frame_port,
   input  logic [ADDR_W-1:0]    frame_addr,
@@ -51,6 +52,7 @@ module tx_framer
     logic [BEAT_W-1:0] beat;
     logic [BEAT_W-1:0] count;
     logic [TTAG_W-1:0] tag;
+    logic              drop;
   } header_t;
 
   // local reset
@@ -72,7 +74,7 @@ module tx_framer
   logic [1:0] header_ready;
 
   assign arriving = '{node: frame_node, port: frame_port, addr: frame_addr, beat: frame_beat,
-                      count: frame_count, tag: frame_tag};
+                      count: frame_count, tag: frame_tag, drop: frame_drop};
   assign arriving_valid = {frame_valid & frame_write, frame_valid & ~frame_write};
 
   for (genvar q = 0; q < 2; q++) begin : g_queue
@@ -146,29 +148,40 @@ module tx_framer
   logic                   send_read_header;
   logic                   send;
   logic                   data_last;
+  logic                   dropping;
+  logic                   write_header_due;
+  logic                   drop_start;
+  logic                   drop_data;
 
   assign can_send = credits != '0;
   assign write_open = beats_left != '0;
   assign write_start = ~write_open & candidate_valid[1];
-  assign send_data = can_send & (write_open | write_start);
-  assign send_write_header = can_send & write_start;
+  assign write_header_due = write_start & ~candidate[1].drop;
+  assign send_data = can_send & ((write_open & ~dropping) | write_header_due);
+  assign send_write_header = can_send & write_header_due;
+
+  // a write packet completed at issue leaves its beats from the buffer without a flit or a credit
+  assign drop_start = write_start & candidate[1].drop;
+  assign drop_data = (write_open & dropping) | drop_start;
 
   // a read header takes any flit whose header slot is free
-  assign send_read_header = can_send & ~write_start & candidate_valid[0];
+  assign send_read_header = can_send & ~write_header_due & candidate_valid[0];
   assign send = send_data | send_read_header;
-  assign used = {send_write_header, send_read_header};
-  assign w_pop = send_data;
+  assign used = {send_write_header | drop_start, send_read_header};
+  assign w_pop = send_data | drop_data;
   assign data_last = write_open ? (beats_left == 2'd1) : (candidate[1].count == '0);
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
       credits <= '0;
       beats_left <= '0;
+      dropping <= 1'b0;
     end else begin
       credits <= credits + TX_CREDIT_W'(tx_credit) - TX_CREDIT_W'(send);
-      if (send_write_header) begin
+      if (send_write_header || drop_start) begin
         beats_left <= candidate[1].count;
-      end else if (send_data) begin
+        dropping <= drop_start;
+      end else if (send_data || drop_data) begin
         beats_left <= beats_left - 1'b1;
       end
     end
