diff -ruN a/tb/formal/emit_flush_chain.sv b/tb/formal/emit_flush_chain.sv
--- a/tb/formal/emit_flush_chain.sv
+++ b/tb/formal/emit_flush_chain.sv
@@ -16,7 +16,7 @@
   input  logic [31:0]   command_length,
   input  logic          command_last,
   input  logic          command_truncated,
-  input  logic          command_parity,
+  input  logic [1:0]    command_stream,
   input  logic [13:0]   command_tokens,
   input  logic [4:0]    command_bytes,
   input  logic [2047:0] read_data,
@@ -98,7 +98,7 @@
   extra_t [TOKENS_PER_CYCLE-2:0] item_extras;
   logic  command_ready;
   logic  drop_request;
-  logic  drop_parity;
+  logic  [1:0] drop_stream;
 
   lzd_segmenter #(
     .TOKENS_PER_CYCLE (TOKENS_PER_CYCLE)
@@ -116,12 +116,12 @@
     .command_length        (command_length),
     .command_last          (command_last),
     .command_truncated     (command_truncated),
-    .command_parity        (command_parity),
+    .command_stream        (command_stream),
     .command_tokens        (command_tokens),
     .command_bytes         (command_bytes),
     .command_ready         (command_ready),
     .drop_request          (drop_request),
-    .drop_parity           (drop_parity),
+    .drop_stream           (drop_stream),
     .item_ready            (item_ready),
     .item_valid            (item_valid),
     .item                  (item),
diff -ruN a/tb/formal/emit_flush_proof.sv b/tb/formal/emit_flush_proof.sv
--- a/tb/formal/emit_flush_proof.sv
+++ b/tb/formal/emit_flush_proof.sv
@@ -14,7 +14,7 @@
   input  [31:0]  command_length,
   input          command_last,
   input          command_truncated,
-  input          command_parity,
+  input  [1:0]   command_stream,
   input  [13:0]  command_tokens,
   input  [4:0]   command_bytes,
   input  [2047:0] read_data,
@@ -91,7 +91,7 @@
     .command_length           (command_length),
     .command_last             (command_last),
     .command_truncated        (command_truncated),
-    .command_parity           (command_parity),
+    .command_stream           (command_stream),
     .command_tokens           (command_tokens),
     .command_bytes            (command_bytes),
     .read_data                (read_data),
