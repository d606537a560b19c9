Register write that clears the stream-error flag and ERR_COUNT, with ID version 2
--- a/rtl/edec_regs.sv
+++ b/rtl/edec_regs.sv
@@ -1,6 +1,9 @@
 // We register the port, serve one access per four-phase handshake and keep the
 // configuration registers. Status registers read the crossing's copy on the register side,
-// so every access is answered at the edge after its request is registered.
+// so every access is answered at the edge after its request is registered. A write of 1 to
+// STATUS bit 1 asks the crossing to clear the stream-error flag and ERR_COUNT in the core,
+// and the other STATUS bits stay read-only. The ID's version field reads 2 in the revision
+// with this clear.
 module edec_regs #(
   parameter int NUM_ENGINES = 4
 ) (
@@ -19,6 +22,7 @@
   output logic [5:0]                cfg_width,
   output logic [5:0]                cfg_height,
   output logic                      cfg_written,
+  output logic                      status_clear,
 
   input  logic                      cfg_current,
   input  logic                      status_stale,
@@ -43,7 +47,7 @@
   localparam logic [5:0] ADDR_BLOCKS_IN = 6'h07;
   localparam logic [5:0] ADDR_BLOCKS_OUT = 6'h08;
   localparam logic [5:0] ADDR_PERF = 6'h10;
-  localparam logic [31:0] ID_VALUE = {16'hedec, 4'h0, 4'(NUM_ENGINES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'hedec, 4'h0, 4'(NUM_ENGINES), 8'h02};
 
   // Port registers
   logic        request;
@@ -107,6 +111,9 @@
     end
   end
 
+  // Stream error clear
+  assign status_clear = access & write & (address == ADDR_STATUS) & write_data[1];
+
   // Read multiplexer
   logic [31:0] register_value;
   logic [31:0] snapshot_value;
--- a/rtl/edec_cfg_sync.sv
+++ b/rtl/edec_cfg_sync.sv
@@ -6,7 +6,9 @@
 // the core's ready flag says that a capture without a core reset filled it, and status
 // reads are answered from that copy. Only request, acknowledge and the ready flag pass
 // through synchronizers. Neither reset alone touches the handshake, so the rounds run on in
-// step through a reset of either side.
+// step through a reset of either side. A clear of the stream errors rides the launch
+// register as one more held bit, and the core registers it in the capture cycle and applies
+// it one cycle later.
 module edec_cfg_sync #(
   parameter int NUM_ENGINES = 4
 ) (
@@ -19,6 +21,7 @@
   input  logic [5:0]                reg_width,
   input  logic [5:0]                reg_height,
   input  logic                      reg_written,
+  input  logic                      reg_status_clear,
   output logic                      cfg_current,
   output logic                      status_stale,
   output logic                      status_core_ready,
@@ -38,6 +41,7 @@
   output logic [4:0]                core_trunc,
   output logic [5:0]                core_width,
   output logic [5:0]                core_height,
+  output logic                      core_error_clear,
   input  logic                      error_seen,
   input  logic [15:0]               error_count,
   input  logic [14:0]               error_info,
@@ -179,11 +183,15 @@
 
   // Launch register
   // Loaded at every round start, also during a register reset, when the register file holds
-  // its reset values. The reset clears only ENABLE, which the distributor registers again, so
-  // a capture that meets the clear takes either value.
+  // its reset values. The reset clears ENABLE, which the distributor registers again, and the
+  // held error clear, so that a clear that the core has not captured is dropped and none is
+  // given from an unknown bit after power-up. A capture that meets the reset takes either
+  // value of ENABLE, and the core's clear register either value of the clear.
   logic launch_load;
   logic launch_clk;
+  logic clear_pending;
   logic config_held_enable;
+  logic config_held_clear;
   logic [CONFIG_WIDTH-2:0] config_held_fields;
 
   assign launch_load = round_start;
@@ -195,11 +203,26 @@
     .gated_clk   (launch_clk)
   );
 
+  // Pending clear
+  // A clear written on the edge of a launch stays pending for the next one, because the
+  // launch register takes the flag as it was before that edge.
+  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      clear_pending <= 1'b0;
+    end else if (reg_status_clear) begin
+      clear_pending <= 1'b1;
+    end else if (launch_load) begin
+      clear_pending <= 1'b0;
+    end
+  end
+
   always_ff @(posedge launch_clk or negedge reg_rst_n) begin
     if (!reg_rst_n) begin
       config_held_enable <= 1'b0;
+      config_held_clear <= 1'b0;
     end else begin
       config_held_enable <= reg_enable;
+      config_held_clear <= clear_pending;
     end
   end
 
@@ -273,6 +296,19 @@
     end
   end
 
+  // Error clear
+  // Taken at the capture edge, the edge of the status snapshot, so the snapshot of this round
+  // still shows the errors before the clear, and given to the distributor in the next cycle.
+  // One register takes the held bit, so a register reset that clears it at a capture edge
+  // leaves the flag and the whole count either cleared or untouched, never a mix.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_error_clear <= 1'b0;
+    end else begin
+      core_error_clear <= capture & config_held_clear;
+    end
+  end
+
   edec_clock_gate u_capture_gate (
     .clk         (clk),
     .enable      (capture),
@@ -337,6 +373,14 @@
     else $error("edec_cfg_sync: core_width changed outside a capture cycle");
   assert property (@(posedge clk) disable iff (!rst_n) !capture |=> status_held === $past(status_held))
     else $error("edec_cfg_sync: status snapshot changed outside a capture cycle");
+  assert property (@(posedge clk) disable iff (!rst_n) !capture |=> !core_error_clear)
+    else $error("edec_cfg_sync: error clear given outside the cycle after a capture");
+
+  // Launch register still between launches
+  // The core reads the launch register in its capture cycle, a synchronizer's delay after
+  // the launch, so the register may change only when a round start loads it.
+  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !launch_load |=> $stable(config_held_clear))
+    else $error("edec_cfg_sync: config_held_clear changed outside a launch");
 
   // Snapshot still while the register side may copy it
   // The register side copies the snapshot one edge after it has seen the acknowledge. Once
--- a/rtl/edec_distributor.sv
+++ b/rtl/edec_distributor.sv
@@ -3,7 +3,9 @@
 // slot and ring room for it. Header and payload words go out on one write bus at most
 // every other cycle, and the engines' credits tell us the free ring words and header
 // slots. Bad headers and oversize blocks are discarded, an early tlast is padded with
-// ones up to the declared length, and words past the declared length are dropped.
+// ones up to the declared length, and words past the declared length are dropped. Each
+// stream error sets the error flag, counts and records its code and tag, and a clear from
+// the register side restarts the flag and the count.
 module edec_distributor #(
   parameter int NUM_ENGINES = 4
 ) (
@@ -28,6 +30,7 @@
   input  logic [NUM_ENGINES*9-1:0] credit_words,
   input  logic [NUM_ENGINES-1:0]   block_done,
 
+  input  logic                     error_clear,
   output logic                     error_seen,
   output logic [15:0]              error_count,
   output logic [14:0]              error_info,
@@ -322,16 +325,37 @@
     end
   end
 
+  // A clear comes in the cycle after the core's capture, whose status snapshot holds the
+  // errors recorded before the capture cycle. So an error recorded in the capture cycle or in
+  // the cycle of the clear is counted after the clear, and every error shows in one of the
+  // two.
+  logic error_fire_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_fire_last <= 1'b0;
+    end else begin
+      error_fire_last <= error_record;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_seen <= 1'b0;
       error_count <= 16'd0;
       error_info <= 15'd0;
-    end else if (error_record) begin
-      error_seen <= 1'b1;
-      error_info <= {error_record_code, error_record_tag};
-      if (error_count != 16'hffff) begin
-        error_count <= error_count + 16'd1;
+    end else begin
+      if (error_clear) begin
+        error_seen <= error_record | error_fire_last;
+        error_count <= 16'(error_record) + 16'(error_fire_last);
+      end else if (error_record) begin
+        error_seen <= 1'b1;
+        if (error_count != 16'hffff) begin
+          error_count <= error_count + 16'd1;
+        end
+      end
+      if (error_record) begin
+        error_info <= {error_record_code, error_record_tag};
       end
     end
   end
--- a/rtl/edec_top.sv
+++ b/rtl/edec_top.sv
@@ -74,6 +74,7 @@
   logic [5:0]                cfg_width;
   logic [5:0]                cfg_height;
   logic                      cfg_written;
+  logic                      status_clear;
   logic                      cfg_current;
   logic                      status_stale;
   logic                      status_core_ready;
@@ -91,6 +92,7 @@
   logic [4:0]                core_trunc;
   logic [5:0]                core_width;
   logic [5:0]                core_height;
+  logic                      core_error_clear;
   logic                      error_seen;
   logic [15:0]               error_count;
   logic [14:0]               error_info;
@@ -116,6 +118,7 @@
     .cfg_width             (cfg_width),
     .cfg_height            (cfg_height),
     .cfg_written           (cfg_written),
+    .status_clear          (status_clear),
     .cfg_current           (cfg_current),
     .status_stale          (status_stale),
     .status_core_ready     (status_core_ready),
@@ -140,6 +143,7 @@
     .reg_width             (cfg_width),
     .reg_height            (cfg_height),
     .reg_written           (cfg_written),
+    .reg_status_clear      (status_clear),
     .cfg_current           (cfg_current),
     .status_stale          (status_stale),
     .status_core_ready     (status_core_ready),
@@ -158,6 +162,7 @@
     .core_trunc            (core_trunc),
     .core_width            (core_width),
     .core_height           (core_height),
+    .core_error_clear      (core_error_clear),
     .error_seen            (error_seen),
     .error_count           (error_count),
     .error_info            (error_info),
@@ -314,6 +319,7 @@
     .cfg_trunc     (core_trunc),
     .cfg_width     (core_width),
     .cfg_height    (core_height),
+    .error_clear   (core_error_clear),
     .wr_valid      (write_valid),
     .wr_kind       (write_kind),
     .wr_data       (write_data),
