--- a/rtl/mlat_core.sv
+++ b/rtl/mlat_core.sv
@@ -280,6 +280,7 @@
   logic [7:0]   record_low_conf;
   logic [111:0] record_bits;
   logic         record_stored;
+  logic         record_dropped;
   logic         redecode_valid;
   logic [15:0]  redecode_cycles;
 
@@ -359,6 +360,7 @@
     .rec_low_conf         (record_low_conf),
     .rec_bits             (record_bits),
     .record_stored        (record_stored),
+    .record_dropped       (record_dropped),
     .word_valid           (word_valid),
     .word_data            (word_data),
     .word_last            (word_last),
@@ -469,6 +471,7 @@
     .redecode_valid      (redecode_valid),
     .redecode_cycles     (redecode_cycles),
     .record_stored       (record_stored),
+    .record_dropped      (record_dropped),
     .irq                 (irq)
   );
 
--- a/rtl/record_queue.sv
+++ b/rtl/record_queue.sv
@@ -19,6 +19,7 @@
   input  logic [7:0]   rec_low_conf,
   input  logic [111:0] rec_bits,
   output logic         record_stored,
+  output logic         record_dropped,
 
   output logic         word_valid,
   output logic [63:0]  word_data,
@@ -54,6 +55,7 @@
   assign write_word = rec_valid && !datapath_reset && (write_index != 2'd0 || fits);
   assign rec_ready = rec_valid && !datapath_reset && (write_index == 2'd0 ? !fits : last_index);
   assign record_stored = write_word && last_index;
+  assign record_dropped = rec_ready && !write_word;
 
   // Select the word being written
   always_comb begin
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -46,6 +46,7 @@
   input  logic             redecode_valid,
   input  logic [15:0]      redecode_cycles,
   input  logic             record_stored,
+  input  logic             record_dropped,
 
   output logic             irq
 );
@@ -80,6 +81,7 @@
 
   logic write_control;
   logic write_irq_enable;
+  logic write_status;
   logic write_irq_status;
   logic write_slot_drops;
   logic write_redecode_max;
@@ -90,6 +92,7 @@
   // Decode writes
   assign write_control = reg_write && reg_address == ADDR_CONTROL;
   assign write_irq_enable = reg_write && reg_address == ADDR_IRQ_ENABLE;
+  assign write_status = reg_write && reg_address == ADDR_STATUS;
   assign write_irq_status = reg_write && reg_address == ADDR_IRQ_STATUS;
   assign write_slot_drops = reg_write && reg_address == ADDR_SLOT_DROPS;
   assign write_redecode_max = reg_write && reg_address == ADDR_REDECODE_MAX;
@@ -185,6 +188,19 @@
     end
   end
 
+  logic queue_overflow;
+
+  // Queue overflow, a drop winning over a clear in the same cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_overflow <= 1'b0;
+    end else if (record_dropped) begin
+      queue_overflow <= 1'b1;
+    end else if (write_status && reg_wdata[11]) begin
+      queue_overflow <= 1'b0;
+    end
+  end
+
   logic [3:0][15:0] dropped;
   logic [15:0]      slot_drops;
   logic [15:0]      redecode_max;
@@ -242,7 +258,7 @@
     case (reg_address)
       ADDR_ID: read_value = CHIP_ID;
       ADDR_CONTROL: read_value = {24'd0, capture_reset_bits, 2'd0, output_hold, core_reset};
-      ADDR_STATUS: read_value = {20'd0, 1'b0, |bist_fail, bist_done, bist_busy, irq_status[11:8], time_valid};
+      ADDR_STATUS: read_value = {20'd0, queue_overflow, |bist_fail, bist_done, bist_busy, irq_status[11:8], time_valid};
       ADDR_IRQ_ENABLE: read_value = {20'd0, irq_enable};
       ADDR_IRQ_STATUS: read_value = {20'd0, irq_status};
       ADDR_CFAR_OFFSET: read_value = {24'd0, cfar_offset};
