diff -ruN a/rtl/fortore_hmm.v b/rtl/fortore_hmm.v
--- a/rtl/fortore_hmm.v
+++ b/rtl/fortore_hmm.v
@@ -117,6 +117,7 @@
     wire [31:0] stage_key;
     wire [31:0] stage_fp;
     wire [31:0] stage_meta;
+    wire        victim_policy;
     wire        core_busy;
     wire        core_ack;
     wire [3:0]  core_result;
@@ -132,35 +133,36 @@
     table_core #(
         .STASH_DEPTH (24)
     ) u_core (
-        .clk              (clk_core),
-        .reset            (core_reset),
-        .scan_en          (scan_en),
-        .key_valid        (key_valid),
-        .key_tenant       (key_tenant),
-        .key_name         (key_name),
-        .key_fp           (key_fp),
-        .key_b1           (key_b1),
-        .res_valid        (res_out_valid),
-        .res_hit          (res_out_hit),
-        .res_tenant       (res_out_tenant),
-        .res_name         (res_out_name),
-        .res_fingerprint  (res_out_fingerprint),
-        .res_priority     (res_out_priority),
-        .res_metadata     (res_out_metadata),
-        .cmd_request      (command_request),
-        .cmd_operation    (operation),
-        .cmd_key_word     (stage_key),
-        .cmd_fp           (stage_fp),
-        .cmd_metadata     (stage_meta),
-        .cmd_busy         (core_busy),
-        .cmd_ack          (core_ack),
-        .cmd_result       (core_result),
-        .core_ready       (core_ready),
-        .rule_count       (rule_count),
-        .stash_count      (stash_count),
-        .lookup_count     (lookup_count),
-        .hit_count        (hit_count),
-        .failed_add_count (failed_add_count)
+        .clk               (clk_core),
+        .reset             (core_reset),
+        .scan_en           (scan_en),
+        .key_valid         (key_valid),
+        .key_tenant        (key_tenant),
+        .key_name          (key_name),
+        .key_fp            (key_fp),
+        .key_b1            (key_b1),
+        .res_valid         (res_out_valid),
+        .res_hit           (res_out_hit),
+        .res_tenant        (res_out_tenant),
+        .res_name          (res_out_name),
+        .res_fingerprint   (res_out_fingerprint),
+        .res_priority      (res_out_priority),
+        .res_metadata      (res_out_metadata),
+        .cmd_request       (command_request),
+        .cmd_operation     (operation),
+        .cmd_key_word      (stage_key),
+        .cmd_fp            (stage_fp),
+        .cmd_metadata      (stage_meta),
+        .cmd_victim_policy (victim_policy),
+        .cmd_busy          (core_busy),
+        .cmd_ack           (core_ack),
+        .cmd_result        (core_result),
+        .core_ready        (core_ready),
+        .rule_count        (rule_count),
+        .stash_count       (stash_count),
+        .lookup_count      (lookup_count),
+        .hit_count         (hit_count),
+        .failed_add_count  (failed_add_count)
     );
 
     // ------------------------------------------------------------------------
@@ -218,6 +220,7 @@
         .stage_key            (stage_key),
         .stage_fp             (stage_fp),
         .stage_meta           (stage_meta),
+        .victim_policy        (victim_policy),
         .core_busy            (core_busy),
         .core_ack             (core_ack),
         .core_result          (core_result),
diff -ruN a/rtl/insert_engine.v b/rtl/insert_engine.v
--- a/rtl/insert_engine.v
+++ b/rtl/insert_engine.v
@@ -15,6 +15,7 @@
     input  wire [31:0]            cmd_key_word,
     input  wire [31:0]            cmd_fp,
     input  wire [31:0]            cmd_metadata,
+    input  wire                   cmd_victim_policy,
     output reg                    busy,
     output reg                    ack,
     output reg  [3:0]             result,
@@ -104,6 +105,7 @@
     reg [1:0]  operation;
     reg [31:0] command_word;
     reg [31:0] command_fp;
+    reg        victim_policy_copy;
 
     wire [55:0] command_key;
     wire [7:0]  command_b1;
@@ -119,10 +121,11 @@
     );
 
     always @(posedge command_clk) begin
-        operation        <= cmd_operation;
-        command_word     <= cmd_key_word;
-        command_fp       <= cmd_fp;
-        command_metadata <= cmd_metadata;
+        operation          <= cmd_operation;
+        command_word       <= cmd_key_word;
+        command_fp         <= cmd_fp;
+        command_metadata   <= cmd_metadata;
+        victim_policy_copy <= cmd_victim_policy;
     end
 
     // Operation 0 is refused by the ring and never reaches the engine.
@@ -199,6 +202,7 @@
     wire [31:0]  step_fold;
     wire [351:0] step_entry;
     wire [3:0]   step_valid;
+    wire [15:0]  step_priority;
 
     assign step_load     = capturing | fetching;
     assign bucket_key    = fetching_b ? key_read_data[455:228] : key_read_data[227:0];
@@ -224,6 +228,7 @@
             end
 
             assign step_valid[way]           = key_word[56];
+            assign step_priority[way*4 +: 4] = key_word[55:52];
             assign step_entry[way*88 +: 88]  = {key_word[55:0], result_word};
 
             // Folds of all four ways, ahead of the victim select
@@ -437,8 +442,31 @@
     wire [87:0] victim_entry;
     wire [7:0]  victim_b1;
 
-    // Victim select, one-hot from registered state
-    assign victim = round_robin;
+    // Lowest-priority ways of the bucket
+    wire [3:0] lowest;
+    wire [3:0] policy_victim;
+
+    generate
+        for (way = 0; way < 4; way = way + 1) begin : lowest_way
+            assign lowest[way] = (step_priority[way*4 +: 4] <= step_priority[((way+1)%4)*4 +: 4])
+                               & (step_priority[way*4 +: 4] <= step_priority[((way+2)%4)*4 +: 4])
+                               & (step_priority[way*4 +: 4] <= step_priority[((way+3)%4)*4 +: 4]);
+        end
+    endgenerate
+
+    // First lowest way found from the pointer's way onwards, cyclically.
+    // Some way is always lowest, so exactly one bit is set.
+    generate
+        for (way = 0; way < 4; way = way + 1) begin : policy_way
+            assign policy_victim[way] = lowest[way] & (round_robin[way]
+                                      | (round_robin[(way+3)%4] & ~lowest[(way+3)%4])
+                                      | (round_robin[(way+2)%4] & ~lowest[(way+2)%4] & ~lowest[(way+3)%4])
+                                      | (round_robin[(way+1)%4] & ~lowest[(way+1)%4] & ~lowest[(way+2)%4] & ~lowest[(way+3)%4]));
+        end
+    endgenerate
+
+    // Victim select, one-hot
+    assign victim = victim_policy_copy ? policy_victim : round_robin;
 
     one_hot_select #(
         .COUNT (4),
diff -ruN a/rtl/ring_interface.v b/rtl/ring_interface.v
--- a/rtl/ring_interface.v
+++ b/rtl/ring_interface.v
@@ -20,6 +20,7 @@
     output reg  [31:0] stage_key,
     output reg  [31:0] stage_fp,
     output reg  [31:0] stage_meta,
+    output reg         victim_policy,
     input  wire        core_busy,
     input  wire        core_ack,
     input  wire [3:0]  core_result,
@@ -124,6 +125,18 @@
     end
 
     // ------------------------------------------------------------------------
+    // Control register
+    // ------------------------------------------------------------------------
+
+    always @(posedge clk) begin
+        if (reset) begin
+            victim_policy <= 1'b0;
+        end else if (write_open & select_control) begin
+            victim_policy <= ring_in_data[0];
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Staging registers
     // ------------------------------------------------------------------------
 
@@ -246,7 +259,6 @@
     // Read data
     // ------------------------------------------------------------------------
 
-    // CONTROL has no stored bit in this revision and reads 0.
     reg [31:0] read_data;
 
     always @(*) begin
@@ -254,6 +266,7 @@
         if (mapped) begin
             case (register_index)
                 REG_ID:               read_data = BLOCK_ID;
+                REG_CONTROL:          read_data = {31'd0, victim_policy};
                 REG_STAGE_KEY:        read_data = stage_key;
                 REG_STAGE_FP:         read_data = stage_fp;
                 REG_STAGE_META:       read_data = stage_meta;
diff -ruN a/rtl/table_core.v b/rtl/table_core.v
--- a/rtl/table_core.v
+++ b/rtl/table_core.v
@@ -31,6 +31,7 @@
     input  wire [31:0] cmd_key_word,
     input  wire [31:0] cmd_fp,
     input  wire [31:0] cmd_metadata,
+    input  wire        cmd_victim_policy,
     output wire        cmd_busy,
     output wire        cmd_ack,
     output wire [3:0]  cmd_result,
@@ -215,6 +216,7 @@
         .cmd_key_word             (cmd_key_word),
         .cmd_fp                   (cmd_fp),
         .cmd_metadata             (cmd_metadata),
+        .cmd_victim_policy        (cmd_victim_policy),
         .busy                     (cmd_busy),
         .ack                      (cmd_ack),
         .result                   (cmd_result),
