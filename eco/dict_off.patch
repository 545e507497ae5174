--- rtl/rlc_control.sv
+++ rtl/rlc_control.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]      cfg_enables,
   input  logic [5:0]      cfg_row_words,
   input  logic            cfg_counter_clear,
+  input  logic            cfg_dict_off,
   output logic            cfg_acknowledge,
   input  logic            status_request,
   output logic            status_acknowledge,
@@ -28,7 +29,8 @@
   input  logic [1:0]      format_error,
   input  logic [1:0]      underrun,
 
-  output logic [3:0]      gate_enable
+  output logic [3:0]      gate_enable,
+  output logic            dict_off
 );
 
   localparam logic [1:0] STATE_OFF      = 2'd0;
@@ -86,9 +88,11 @@
     if (rst) begin
       enables            <= '0;
       counter_clear_held <= 1'b0;
+      dict_off           <= 1'b0;
     end else if (cfg_take) begin
       enables            <= cfg_enables;
       counter_clear_held <= cfg_counter_clear;
+      dict_off           <= cfg_dict_off;
     end
   end
 
--- rtl/rlc_enc.sv
+++ rtl/rlc_enc.sv
@@ -11,6 +11,7 @@
   input  logic         dir_run,
   input  logic         dir_stop,
   input  logic [5:0]   row_words,
+  input  logic         dict_off,
   output logic         dir_idle,
   output logic         frame_error,
   input  logic [127:0] pix_tdata,
@@ -609,10 +610,26 @@
   assign close_old = run_open && !extend;
   assign open_new  = !e3.framing && !extend && e3.any_match;
 
+  // Dictionary off: both hit bits of the word in E3 read as 0, so that the
+  // word codes as a literal and is inserted like one. The masked bits are
+  // kept as nets of their own, which gives the change one gate a bit on the
+  // register side of the decision, where the slack is.
+  logic dict_off_word;
+
+  (* keep *) logic e3_dictionary_hit;
+  (* keep *) logic e3_inserted_equal;
+
+  always_ff @(posedge clk) begin
+    dict_off_word <= dict_off;
+  end
+
+  assign e3_dictionary_hit = e3.dictionary_hit && !dict_off_word;
+  assign e3_inserted_equal = e3.inserted_equal && !dict_off_word;
+
   assign bypass         = e3.read_behind && previous_insert;
   assign dictionary_hit = !e3.stripe_first
-                          && (bypass ? e3.inserted_equal || (!e3.inserted_same_index && e3.dictionary_hit)
-                                     : e3.dictionary_hit);
+                          && (bypass ? e3_inserted_equal || (!e3.inserted_same_index && e3_dictionary_hit)
+                                     : e3_dictionary_hit);
 
   assign use_dict    = !e3.framing && !e3.any_match && dictionary_hit;
   assign use_literal = !e3.framing && !e3.any_match && !dictionary_hit;
--- rtl/rlc_lane.sv
+++ rtl/rlc_lane.sv
@@ -15,6 +15,7 @@
   input  logic         enc_dir_stop,
   input  logic [5:0]   enc_row_words,
   input  logic         enc_dir_running,
+  input  logic         enc_dict_off,
   output logic         enc_dir_idle,
   output logic         enc_stripe_start,
   output logic         frame_error,
@@ -119,6 +120,7 @@
     .dir_run            (enc_dir_run),
     .dir_stop           (enc_dir_stop),
     .row_words          (enc_row_words),
+    .dict_off           (enc_dict_off),
     .dir_idle           (enc_dir_idle),
     .frame_error        (frame_error),
     .pix_tdata          (pix_enc_tdata),
--- rtl/rlc_ring.sv
+++ rtl/rlc_ring.sv
@@ -19,6 +19,7 @@
   output logic [3:0]   cfg_enables,
   output logic [5:0]   cfg_row_words,
   output logic         cfg_counter_clear,
+  output logic         cfg_dict_off,
   input  logic         cfg_acknowledge,
 
   output logic         status_request,
@@ -100,11 +101,12 @@
   logic [103:0] status;
   logic [3:0]   enables;
   logic [5:0]   row_words;
+  logic         dict_off;
   logic         controls_current;
   logic         update;
 
   assign status_image = {status[103:8], 6'd0, core_reset_synced, controls_current,
-                         status[7:0], 6'd0, row_words, enables};
+                         status[7:0], 4'd0, dict_off, 1'b0, row_words, enables};
 
   assign update = input_update && !input_shift && !input_capture;
 
@@ -135,8 +137,10 @@
     if (rst) begin
       enables   <= '0;
       row_words <= 6'd32;
+      dict_off  <= 1'b0;
     end else if (update) begin
-      enables <= segment[3:0];
+      enables  <= segment[3:0];
+      dict_off <= segment[11];
       if (row_words_legal) begin
         row_words <= segment[9:4];
       end
@@ -214,10 +218,12 @@
       cfg_enables       <= '0;
       cfg_row_words     <= 6'd32;
       cfg_counter_clear <= 1'b0;
+      cfg_dict_off      <= 1'b0;
     end else if (transfer_start) begin
       cfg_enables       <= enables;
       cfg_row_words     <= row_words;
       cfg_counter_clear <= clear_pending;
+      cfg_dict_off      <= dict_off;
     end
   end
 
--- rtl/rlc_slice.sv
+++ rtl/rlc_slice.sv
@@ -112,6 +112,7 @@
   logic [3:0]   cfg_enables;
   logic [5:0]   cfg_row_words;
   logic         cfg_counter_clear;
+  logic         cfg_dict_off;
   logic         cfg_acknowledge;
   logic         status_request;
   logic         status_acknowledge;
@@ -133,6 +134,7 @@
     .cfg_enables        (cfg_enables),
     .cfg_row_words      (cfg_row_words),
     .cfg_counter_clear  (cfg_counter_clear),
+    .cfg_dict_off       (cfg_dict_off),
     .cfg_acknowledge    (cfg_acknowledge),
     .status_request     (status_request),
     .status_acknowledge (status_acknowledge),
@@ -153,6 +155,7 @@
   logic [3:0]      dir_idle;
   logic [3:0]      stripe_start;
   logic [3:0]      gate_enable;
+  logic            dict_off;
   logic [1:0]      frame_error;
   logic [1:0]      format_error;
 
@@ -163,6 +166,7 @@
     .cfg_enables        (cfg_enables),
     .cfg_row_words      (cfg_row_words),
     .cfg_counter_clear  (cfg_counter_clear),
+    .cfg_dict_off       (cfg_dict_off),
     .cfg_acknowledge    (cfg_acknowledge),
     .status_request     (status_request),
     .status_acknowledge (status_acknowledge),
@@ -178,7 +182,8 @@
     .frame_error        (frame_error),
     .format_error       (format_error),
     .underrun           ({pix_dec1_underrun, pix_dec0_underrun}),
-    .gate_enable        (gate_enable)
+    .gate_enable        (gate_enable),
+    .dict_off           (dict_off)
   );
 
   // --------------------------------------------------------------------------
@@ -232,6 +237,7 @@
     .enc_dir_stop     (dir_stop[0]),
     .enc_row_words    (dir_row_words[0]),
     .enc_dir_running  (dir_running[0]),
+    .enc_dict_off     (dict_off),
     .enc_dir_idle     (dir_idle[0]),
     .enc_stripe_start (stripe_start[0]),
     .frame_error      (frame_error[0]),
@@ -277,6 +283,7 @@
     .enc_dir_stop     (dir_stop[1]),
     .enc_row_words    (dir_row_words[1]),
     .enc_dir_running  (dir_running[1]),
+    .enc_dict_off     (dict_off),
     .enc_dir_idle     (dir_idle[1]),
     .enc_stripe_start (stripe_start[1]),
     .frame_error      (frame_error[1]),
