--- a/rtl/joint_estimator.sv
+++ b/rtl/joint_estimator.sv
@@ -24,6 +24,7 @@
   input  logic             control_enable,
   input  logic [7:0]       control_threshold,
   input  logic [7:0]       control_hold,
+  input  logic [3:0]       control_mask,
 
   output logic             coarse_load,
   output logic [19:0]      coarse_step,
@@ -94,9 +95,15 @@
   // two cycles later completes the sum, and is zero otherwise. Chains within one cycle of chain zero
   // flag at most two cycles apart. The sum then takes every product register as it stands. The low
   // eight bits of a product are below what the cordic takes.
+  // A masked chain's peaks and end-of-field flags are dropped as they enter, by the mask that stands
+  // from that edge on, so that they reach no state of the sequencer. Its flag still loads its product,
+  // so the sequencer has its own copy of the flags.
+  logic        [3:0]  cfg_mask;
+  logic        [3:0]  mask_next;
   logic        [3:0]  peak_in;
   logic        [3:0]  eof_in;
   logic        [3:0]  eof_held;
+  logic        [3:0]  eof_sequence;
   logic        [15:0] index_in [4];
   logic signed [15:0] product_i_in [4];
   logic signed [15:0] product_q_in [4];
@@ -106,10 +113,12 @@
       peak_in <= '0;
       eof_in <= '0;
       eof_held <= '0;
+      eof_sequence <= '0;
     end else begin
-      peak_in <= coarse_peak;
+      peak_in <= coarse_peak & ~mask_next;
       eof_in <= coarse_eof;
       eof_held <= eof_in;
+      eof_sequence <= coarse_eof & ~mask_next;
     end
   end
 
@@ -140,7 +149,7 @@
   logic        packet_mismatch;
 
   assign peak_seen = |peak_in;
-  assign eof_seen = |eof_in;
+  assign eof_seen = |eof_sequence;
   assign coarse_start = (state == WAITING) && eof_seen;
   assign busy = (state != IDLE);
 
@@ -232,6 +241,17 @@
     end
   end
 
+  // the detection mask, copied like the configuration
+  assign mask_next = configure ? control_mask : cfg_mask;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      cfg_mask <= '0;
+    end else begin
+      cfg_mask <= mask_next;
+    end
+  end
+
   // payload hold
   // After the output derotators are armed, detection stays off until the energy at the partition
   // inputs has fallen back to a quarter of the way from the background to the packet's level at the
@@ -354,7 +374,7 @@
     first_index = index_in[3];
     first_offset = offsets[3];
     for (int chain = 2; chain >= 0; chain--) begin
-      if (eof_in[chain]) begin
+      if (eof_sequence[chain]) begin
         first_index = index_in[chain];
         first_offset = offsets[chain];
       end
--- a/rtl/prutah_sync.sv
+++ b/rtl/prutah_sync.sv
@@ -274,6 +274,7 @@
   logic        control_enable;
   logic [7:0]  control_threshold;
   logic [7:0]  control_hold;
+  logic [3:0]  control_mask;
   logic        hold;
   logic        event_capture_timeout;
   logic        store_request;
@@ -310,6 +311,7 @@
     .control_enable   (control_enable),
     .control_threshold (control_threshold),
     .control_hold     (control_hold),
+    .control_mask     (control_mask),
     .coarse_load      (coarse_load),
     .coarse_step      (coarse_step),
     .cef_start        (cef_start),
@@ -367,6 +369,7 @@
     .control_enable   (control_enable),
     .control_threshold (control_threshold),
     .control_hold     (control_hold),
+    .control_mask     (control_mask),
     .busy             (status_busy),
     .state            (state),
     .hold             (hold),
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -24,6 +24,7 @@
   output logic        control_enable,
   output logic [7:0]  control_threshold,
   output logic [7:0]  control_hold,
+  output logic [3:0]  control_mask,
   input  logic        busy,
   input  logic [1:0]  state,
   input  logic        hold,
@@ -234,6 +235,7 @@
 
   logic select_ident;
   logic select_control;
+  logic select_mask;
   logic select_status;
   logic select_ignored;
   logic select_packets;
@@ -372,6 +374,7 @@
     select_phase <= take_address == 12'h007;
     select_timing <= take_address == 12'h008;
     select_index <= take_address == 12'h009;
+    select_mask <= take_address == 12'h00b;
     select_store <= take_address[11] && !take_address[8] && !take_write;
   end
 
@@ -385,7 +388,8 @@
                     | ({32{select_step}} & {{12{step[19]}}, step})
                     | ({32{select_phase}} & {12'b0, phase})
                     | ({32{select_timing}} & {{16{timing[15]}}, timing})
-                    | ({32{select_index}} & {cef_start, index});
+                    | ({32{select_index}} & {cef_start, index})
+                    | ({32{select_mask}} & {20'b0, control_mask, 8'b0});
 
   // Response registers have no reset, so that a main reset never changes
   // them while the ring side may still be sampling them.
@@ -410,6 +414,16 @@
   // configuration and status registers
   assign write_strobe = main_state == MAIN_EXECUTE && request_sync && take_write;
 
+  // The mask takes data bits [11:8], because the base layers carry only bits 0, 1, 3 and 8 to 23 of a
+  // write across the ring crossing.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      control_mask <= '0;
+    end else if (write_strobe && select_mask) begin
+      control_mask <= take_data[11:8];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       control_enable <= 1'b1;
