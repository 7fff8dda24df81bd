diff -ru a/rtl/ife_axis_in.sv b/rtl/ife_axis_in.sv
--- a/rtl/ife_axis_in.sv
+++ b/rtl/ife_axis_in.sv
@@ -14,6 +14,7 @@
   input  logic        input_pop,
   output logic        frame_start,
   output logic        frame_error,
+  output logic        line_error,
   output logic [3:0]  input_count,
   output logic        input_push,
   output logic [27:0] head
@@ -41,6 +42,7 @@
   logic [10:0]       row_next;
   logic              last_beat;
   logic              error_now;
+  logic              line_error_now;
   logic [DEPTH-1:0][27:0] storage;
   logic [2:0]        write_pointer;
   logic [2:0]        read_pointer;
@@ -76,6 +78,7 @@
     input_push  = 1'b0;
     frame_start = 1'b0;
     error_now   = 1'b0;
+    line_error_now = 1'b0;
     column_next = column;
     row_next    = row;
     case (state)
@@ -85,6 +88,7 @@
             frame_start = 1'b1;
             input_push  = 1'b1;
             error_now   = last_port;
+            line_error_now = last_port;
             column_next = 11'd1;
             row_next    = 11'd0;
             state_next  = FRAME;
@@ -97,6 +101,7 @@
         if (beat) begin
           input_push  = 1'b1;
           error_now   = user_port | (last_port != (column == width - 11'd1));
+          line_error_now = last_port != (column == width - 11'd1);
           column_next = (column == width - 11'd1) ? 11'd0 : column + 11'd1;
           row_next    = (column == width - 11'd1) ? row + 11'd1 : row;
           if (last_beat) begin
@@ -132,6 +137,7 @@
       state         <= WAIT;
       s_axis_tready <= 1'b0;
       frame_error   <= 1'b0;
+      line_error    <= 1'b0;
       column        <= 11'd0;
       row           <= 11'd0;
       input_count   <= 4'd0;
@@ -141,6 +147,7 @@
       state         <= state_next;
       s_axis_tready <= ready_next;
       frame_error   <= error_now;
+      line_error    <= line_error_now;
       column        <= column_next;
       row           <= row_next;
       input_count   <= count_next;
diff -ru a/rtl/ife_regs.sv b/rtl/ife_regs.sv
--- a/rtl/ife_regs.sv
+++ b/rtl/ife_regs.sv
@@ -34,7 +34,8 @@
   output logic        reg_commit,
   input  logic        event_frame_done,
   input  logic        event_frame_error,
-  input  logic        event_loaded
+  input  logic        event_loaded,
+  input  logic        event_line_error
 );
 
   logic cfg_data_rst_n;
@@ -91,10 +92,10 @@
   logic [10:0] height_rounded;
   logic [10:0] width_limited;
   logic [10:0] height_limited;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_status_next;
-  logic [1:0]  irq_enable_next;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_status_next;
+  logic [2:0]  irq_enable_next;
   logic [15:0] frame_count;
   logic        size_clk;
   logic        gain_clk;
@@ -149,8 +150,8 @@
       INDEX_CONTROL:     read_value = {31'd0, reg_commit};
       INDEX_FRAME_SIZE:  read_value = {5'd0, reg_height, 5'd0, reg_width};
       INDEX_CHROMA_GAIN: read_value = {16'd0, reg_gain_max, reg_gain_min};
-      INDEX_IRQ_STATUS:  read_value = {30'd0, irq_status};
-      INDEX_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
+      INDEX_IRQ_STATUS:  read_value = {29'd0, irq_status};
+      INDEX_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
       INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
       INDEX_INFO:        read_value = INFO_VALUE;
       default:           read_value = 32'd0;
@@ -258,14 +259,14 @@
   end
 
   // Status, an event sets it before a write clears it
-  assign irq_status_next = (irq_status & ~({2{status_clear}} & s_axil_wdata[1:0]))
-                         | {event_frame_error, event_frame_done};
-  assign irq_enable_next = enable_write ? s_axil_wdata[1:0] : irq_enable;
+  assign irq_status_next = (irq_status & ~({3{status_clear}} & s_axil_wdata[2:0]))
+                         | {event_line_error, event_frame_error, event_frame_done};
+  assign irq_enable_next = enable_write ? s_axil_wdata[2:0] : irq_enable;
 
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
-      irq_status  <= 2'b00;
-      irq_enable  <= 2'b00;
+      irq_status  <= 3'b000;
+      irq_enable  <= 3'b000;
       frame_count <= 16'd0;
     end else begin
       irq_status  <= irq_status_next;
diff -ru a/rtl/ife_shadow.sv b/rtl/ife_shadow.sv
--- a/rtl/ife_shadow.sv
+++ b/rtl/ife_shadow.sv
@@ -13,6 +13,7 @@
   input  logic        frame_start,
   input  logic        frame_done,
   input  logic        frame_error,
+  input  logic        line_error,
 
   output logic [10:0] shadow_width,
   output logic [10:0] shadow_height,
@@ -20,6 +21,7 @@
   output logic [7:0]  shadow_gain_max,
   output logic        event_frame_done,
   output logic        event_frame_error,
+  output logic        event_line_error,
   output logic        event_loaded
 );
 
@@ -41,10 +43,10 @@
   logic       first_frame;
   logic       load;
   logic       shadow_clk;
-  logic [2:0] event_in;
-  logic [2:0] event_start;
-  logic [2:0] pulse;
-  logic [2:0] pulse_first;
+  logic [3:0] event_in;
+  logic [3:0] event_start;
+  logic [3:0] pulse;
+  logic [3:0] pulse_first;
 
   // Load at a start of frame
   assign load = frame_start & (reg_commit | first_frame);
@@ -83,13 +85,13 @@
   // Stretch events to two cycles
   // An event while its own pulse is high merges into that pulse, so every
   // pulse is exactly two cycles long and meets exactly one cfg_clk edge.
-  assign event_in    = {load, frame_error, frame_done};
+  assign event_in    = {line_error, load, frame_error, frame_done};
   assign event_start = event_in & ~pulse;
 
   always_ff @(posedge core_clk) begin
     if (!core_data_rst_n) begin
-      pulse       <= 3'b000;
-      pulse_first <= 3'b000;
+      pulse       <= 4'b0000;
+      pulse_first <= 4'b0000;
     end else begin
       pulse       <= event_start | pulse_first;
       pulse_first <= event_start;
@@ -99,5 +101,6 @@
   assign event_frame_done  = pulse[0];
   assign event_frame_error = pulse[1];
   assign event_loaded      = pulse[2];
+  assign event_line_error  = pulse[3];
 
 endmodule
diff -ru a/rtl/ife_top.sv b/rtl/ife_top.sv
--- a/rtl/ife_top.sv
+++ b/rtl/ife_top.sv
@@ -56,6 +56,7 @@
   logic        reg_commit;
   logic        event_frame_done;
   logic        event_frame_error;
+  logic        event_line_error;
   logic        event_loaded;
   logic [10:0] width;
   logic [10:0] height;
@@ -63,6 +64,7 @@
   logic [7:0]  gain_max;
   logic        frame_start;
   logic        frame_error;
+  logic        line_error;
   logic        frame_done;
   logic [3:0]  input_count;
   logic        input_push;
@@ -143,7 +145,8 @@
     .reg_commit        (reg_commit),
     .event_frame_done  (event_frame_done),
     .event_frame_error (event_frame_error),
-    .event_loaded      (event_loaded)
+    .event_loaded      (event_loaded),
+    .event_line_error  (event_line_error)
   );
 
   ife_shadow u_shadow (
@@ -158,13 +161,15 @@
     .frame_start       (frame_start),
     .frame_done        (frame_done),
     .frame_error       (frame_error),
+    .line_error        (line_error),
     .shadow_width      (width),
     .shadow_height     (height),
     .shadow_gain_min   (gain_min),
     .shadow_gain_max   (gain_max),
     .event_frame_done  (event_frame_done),
     .event_frame_error (event_frame_error),
-    .event_loaded      (event_loaded)
+    .event_loaded      (event_loaded),
+    .event_line_error  (event_line_error)
   );
 
   assign width_1 = width >> 1;
@@ -185,6 +190,7 @@
     .input_pop     (input_pop),
     .frame_start   (frame_start),
     .frame_error   (frame_error),
+    .line_error    (line_error),
     .input_count   (input_count),
     .input_push    (input_push),
     .head          (head)
