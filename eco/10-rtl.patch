diff -ruN a/designs/rfft_lane.json b/designs/rfft_lane.json
--- a/designs/rfft_lane.json
+++ b/designs/rfft_lane.json
@@ -9,6 +9,7 @@
     "rtl/rfft_sram_64x64_1r1w.sv",
     "rtl/rfft_sram_256x128.sv",
     "rtl/rfft_dc_remove.sv",
+    "rtl/rfft_excise.sv",
     "rtl/rfft_window.sv",
     "rtl/rfft_fft_compress.sv",
     "rtl/rfft_fft_rotate_round.sv",
diff -ruN a/rtl/files_lane.f b/rtl/files_lane.f
--- a/rtl/files_lane.f
+++ b/rtl/files_lane.f
@@ -6,6 +6,7 @@
 rtl/rfft_sram_64x64_1r1w.sv
 rtl/rfft_sram_256x128.sv
 rtl/rfft_dc_remove.sv
+rtl/rfft_excise.sv
 rtl/rfft_window.sv
 rtl/rfft_fft_compress.sv
 rtl/rfft_fft_rotate_round.sv
diff -ruN a/rtl/files_top.f b/rtl/files_top.f
--- a/rtl/files_top.f
+++ b/rtl/files_top.f
@@ -6,6 +6,7 @@
 rtl/rfft_sram_64x64_1r1w.sv
 rtl/rfft_sram_256x128.sv
 rtl/rfft_dc_remove.sv
+rtl/rfft_excise.sv
 rtl/rfft_window.sv
 rtl/rfft_fft_compress.sv
 rtl/rfft_fft_rotate_round.sv
diff -ruN a/rtl/rfft_dc_remove.sv b/rtl/rfft_dc_remove.sv
--- a/rtl/rfft_dc_remove.sv
+++ b/rtl/rfft_dc_remove.sv
@@ -9,9 +9,13 @@
   input  logic        ing_first,
   input  logic [1:0]  ing_chan,
   input  logic        ing_frame_end,
+  input  logic [15:0] excise_threshold,
+  input  logic [2:0]  excise_guard,
   output logic        out_valid,
   output logic        out_first,
   output logic [31:0] out_data,
+  output logic        out_flag,
+  output logic [2:0]  out_guard,
   output frame_meta_t out_meta,
   output logic        framing_error,
   output logic [15:0] frame_count
@@ -34,6 +38,8 @@
   logic [3:0] frame_channels;
   logic       period_bad;
   logic       write_buffer;
+  logic [15:0] chirp_threshold;
+  logic [2:0]  chirp_guard;
 
   logic       start_sample;
   logic       next_sample;
@@ -83,6 +89,8 @@
       chirp_crossed <= 1'b0;
       write_count <= 8'd0;
       chirp_chan <= 2'd0;
+      chirp_threshold <= 16'hffff;
+      chirp_guard <= 3'd0;
       frame_channels <= 4'b0000;
       period_bad <= 1'b0;
       write_buffer <= 1'b0;
@@ -101,6 +109,8 @@
         chirp_open <= 1'b1;
         write_count <= 8'd1;
         chirp_chan <= ing_chan;
+        chirp_threshold <= excise_threshold;
+        chirp_guard <= excise_guard;
       end else if (next_sample) begin
         chirp_open <= !chirp_complete;
         write_count <= write_count + 8'd1;
@@ -136,15 +146,35 @@
     end
   end
 
-  // chirp sums, biased by 128 so that bits 23:8 are the rounded mean
+  // interference flag, with the threshold of the chirp's first sample
+
+  logic [15:0] threshold;
+  logic [15:0] magnitude_i;
+  logic [15:0] magnitude_q;
+  logic        flag_i;
+  logic        flag_q;
+  logic        flag;
+  logic [31:0] kept_data;
+
+  assign threshold = ing_first ? excise_threshold : chirp_threshold;
+
+  // |I| > T compared without a negation: for negative I, -I > T is ~I >= T, so the sign breaks the tie
+  assign magnitude_i = ing_data[15] ? ~ing_data[15:0] : ing_data[15:0];
+  assign magnitude_q = ing_data[31] ? ~ing_data[31:16] : ing_data[31:16];
+  assign flag_i = {magnitude_i, ing_data[15]} > {threshold, 1'b0};
+  assign flag_q = {magnitude_q, ing_data[31]} > {threshold, 1'b0};
+  assign flag = flag_i | flag_q;
+  assign kept_data = flag ? 32'd0 : ing_data;
+
+  // chirp sums without the flagged samples, biased by 128 so that bits 23:8 are the rounded mean
 
   logic signed [23:0] sum_i;
   logic signed [23:0] sum_q;
   logic signed [23:0] sum_i_next;
   logic signed [23:0] sum_q_next;
 
-  assign sum_i_next = (ing_first ? 24'sd128 : sum_i) + 24'(signed'(ing_data[15:0]));
-  assign sum_q_next = (ing_first ? 24'sd128 : sum_q) + 24'(signed'(ing_data[31:16]));
+  assign sum_i_next = (ing_first ? 24'sd128 : sum_i) + 24'(signed'(kept_data[15:0]));
+  assign sum_q_next = (ing_first ? 24'sd128 : sum_q) + 24'(signed'(kept_data[31:16]));
 
   always_ff @(posedge clk) begin
     if (write_sample) begin
@@ -160,6 +190,7 @@
   logic [15:0] complete_mean_i;
   logic [15:0] complete_mean_q;
   frame_meta_t complete_hold;
+  logic [2:0]  complete_guard;
 
   assign complete_meta.skipped = skipped_periods;
   assign complete_meta.flush = 1'b0;
@@ -180,6 +211,7 @@
     complete_mean_i <= sum_i_next[23:8];
     complete_mean_q <= sum_q_next[23:8];
     complete_hold <= complete_meta;
+    complete_guard <= chirp_guard;
   end
 
   // read-out and flush scheduling
@@ -239,7 +271,7 @@
     .enable     (buffer_read[0] | buffer_write[0]),
     .write      (buffer_write[0]),
     .address    (buffer_write[0] ? write_address : read_count),
-    .write_data ({2'b00, ing_data}),
+    .write_data ({1'b0, flag, ing_data}),
     .read_data  (buffer_data[0])
   );
 
@@ -248,7 +280,7 @@
     .enable     (buffer_read[1] | buffer_write[1]),
     .write      (buffer_write[1]),
     .address    (buffer_write[1] ? write_address : read_count),
-    .write_data ({2'b00, ing_data}),
+    .write_data ({1'b0, flag, ing_data}),
     .read_data  (buffer_data[1])
   );
 
@@ -277,6 +309,7 @@
   logic        sample_first;
   logic        sample_flush;
   logic [31:0] sample_data;
+  logic        sample_flag;
   logic        mean_clock;
   logic [15:0] mean_i;
   logic [15:0] mean_q;
@@ -287,14 +320,18 @@
       sample_first <= 1'b0;
       sample_flush <= 1'b0;
       sample_data <= 32'd0;
+      sample_flag <= 1'b0;
     end else begin
       sample_valid <= fetch_valid;
       sample_first <= fetch_first;
       sample_flush <= fetch_flush;
-      if (fetch_valid && !fetch_flush)
+      if (fetch_valid && !fetch_flush) begin
         sample_data <= buffer_data[fetch_buffer][31:0];
-      else
+        sample_flag <= buffer_data[fetch_buffer][32];
+      end else begin
         sample_data <= 32'd0;
+        sample_flag <= 1'b0;
+      end
     end
   end
 
@@ -326,10 +363,12 @@
       out_valid <= 1'b0;
       out_first <= 1'b0;
       out_data <= 32'd0;
+      out_flag <= 1'b0;
     end else begin
       out_valid <= sample_valid;
       out_first <= sample_first;
       out_data <= {saturate(difference_q), saturate(difference_i)};
+      out_flag <= sample_flag;
     end
   end
 
@@ -343,12 +382,16 @@
   );
 
   always_ff @(posedge meta_clock) begin
-    if (!rst_n)
+    if (!rst_n) begin
       out_meta <= '0;
-    else if (sample_flush)
+      out_guard <= 3'd0;
+    end else if (sample_flush) begin
       out_meta <= FLUSH_META;
-    else
+      out_guard <= 3'd0;
+    end else begin
       out_meta <= complete_hold;
+      out_guard <= complete_guard;
+    end
   end
 
 endmodule
diff -ruN a/rtl/rfft_excise.sv b/rtl/rfft_excise.sv
--- a/rtl/rfft_excise.sv
+++ b/rtl/rfft_excise.sv
@@ -0,0 +1,138 @@
+module rfft_excise
+  import rfft_lane_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        in_valid,
+  input  logic        in_first,
+  input  logic [31:0] in_data,
+  input  logic        in_flag,
+  input  logic [2:0]  in_guard,
+  input  frame_meta_t in_meta,
+  output logic        out_valid,
+  output logic        out_first,
+  output logic [31:0] out_data,
+  output frame_meta_t out_meta,
+  output logic        count_valid,
+  output logic [1:0]  count_chan
+);
+
+  localparam int DELAY = 7;
+  localparam int WINDOW = 2 * DELAY + 1;
+
+  // delay line, each sample with its guard and channel
+
+  logic [DELAY-1:0]        stage_valid;
+  logic [DELAY-1:0]        stage_first;
+  logic [DELAY-1:0][31:0]  stage_data;
+  logic [DELAY-1:0][2:0]   stage_guard;
+  logic [DELAY-1:0][1:0]   stage_chan;
+  logic [WINDOW-2:0]       flag_line;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage_valid <= '0;
+      stage_first <= '0;
+      stage_data <= '0;
+      stage_guard <= '0;
+      stage_chan <= '0;
+      flag_line <= '0;
+    end else begin
+      stage_valid <= {stage_valid[DELAY-2:0], in_valid};
+      stage_first <= {stage_first[DELAY-2:0], in_valid & in_first};
+      stage_data <= {stage_data[DELAY-2:0], in_data};
+      stage_guard <= {stage_guard[DELAY-2:0], in_guard};
+      stage_chan <= {stage_chan[DELAY-2:0], in_meta.chan};
+      flag_line <= {flag_line[WINDOW-3:0], in_valid & in_flag};
+    end
+  end
+
+  // guard masks of the sample entering the last stage
+
+  // A chirp is read out in 256 consecutive cycles, so the position in the chirp tells which window entries
+  // belong to it: none of a neighbouring chirp ever counts, also with chirps back to back.
+  logic [7:0]     position;
+  logic [7:0]     next_position;
+  logic [DELAY:1] within_guard;
+  logic [DELAY:1] before_end;
+  logic [DELAY:1] after_start;
+  logic [DELAY:1] later_mask;
+  logic [DELAY:1] earlier_mask;
+
+  assign next_position = stage_first[DELAY-2] ? 8'd0 : position + 8'd1;
+
+  always_comb begin
+    for (int distance = 1; distance <= DELAY; distance++) begin
+      within_guard[distance] = stage_valid[DELAY-2] & (distance <= stage_guard[DELAY-2]);
+      before_end[distance] = next_position <= 8'(255 - distance);
+      after_start[distance] = next_position >= 8'(distance);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      position <= 8'd0;
+      later_mask <= '0;
+      earlier_mask <= '0;
+    end else begin
+      if (stage_valid[DELAY-2]) begin
+        position <= next_position;
+      end
+      later_mask <= within_guard & before_end;
+      earlier_mask <= within_guard & after_start;
+    end
+  end
+
+  // zero decision over the flag window
+
+  logic [DELAY:1] later_flags;
+  logic [DELAY:1] earlier_flags;
+  logic           zero;
+
+  always_comb begin
+    later_flags[DELAY] = in_valid & in_flag;
+    for (int distance = 1; distance < DELAY; distance++) begin
+      later_flags[distance] = flag_line[DELAY-1-distance];
+    end
+    for (int distance = 1; distance <= DELAY; distance++) begin
+      earlier_flags[distance] = flag_line[DELAY-1+distance];
+    end
+  end
+
+  assign zero = flag_line[DELAY-1] | |(later_flags & later_mask) | |(earlier_flags & earlier_mask);
+
+  assign out_valid = stage_valid[DELAY-1];
+  assign out_first = stage_first[DELAY-1];
+  assign out_data = zero ? 32'd0 : stage_data[DELAY-1];
+
+  // zeroed samples to the channel counters
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_valid <= 1'b0;
+      count_chan <= 2'd0;
+    end else begin
+      count_valid <= zero;
+      count_chan <= stage_chan[DELAY-1];
+    end
+  end
+
+  // frame description, moved to the delayed first sample
+
+  frame_meta_t held_meta;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_meta <= '0;
+      out_meta <= '0;
+    end else begin
+      if (in_valid && in_first) begin
+        held_meta <= in_meta;
+      end
+      if (stage_first[DELAY-2]) begin
+        out_meta <= held_meta;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rfft_lane.sv b/rtl/rfft_lane.sv
--- a/rtl/rfft_lane.sv
+++ b/rtl/rfft_lane.sv
@@ -90,13 +90,17 @@
     config_write_data <= cfg_wdata;
   end
 
-  // stream: DC removal, window, FFT
+  // stream: DC removal, excision, window, FFT
   logic        dc_valid;
   logic        dc_first;
   logic [31:0] dc_data;
+  logic        dc_flag;
+  logic [2:0]  dc_guard;
   frame_meta_t dc_meta;
   logic        framing_error;
   logic [15:0] frame_count;
+  logic [15:0] excise_threshold;
+  logic [2:0]  excise_guard;
 
   rfft_dc_remove u_dc (
     .clk(clk),
@@ -107,14 +111,42 @@
     .ing_first(ingest_first),
     .ing_chan(ingest_chan),
     .ing_frame_end(ingest_frame_end),
+    .excise_threshold(excise_threshold),
+    .excise_guard(excise_guard),
     .out_valid(dc_valid),
     .out_first(dc_first),
     .out_data(dc_data),
+    .out_flag(dc_flag),
+    .out_guard(dc_guard),
     .out_meta(dc_meta),
     .framing_error(framing_error),
     .frame_count(frame_count)
   );
 
+  logic        excise_valid;
+  logic        excise_first;
+  logic [31:0] excise_data;
+  frame_meta_t excise_meta;
+  logic        count_valid;
+  logic [1:0]  count_chan;
+
+  rfft_excise u_excise (
+    .clk(clk),
+    .rst_n(reset_n),
+    .in_valid(dc_valid),
+    .in_first(dc_first),
+    .in_data(dc_data),
+    .in_flag(dc_flag),
+    .in_guard(dc_guard),
+    .in_meta(dc_meta),
+    .out_valid(excise_valid),
+    .out_first(excise_first),
+    .out_data(excise_data),
+    .out_meta(excise_meta),
+    .count_valid(count_valid),
+    .count_chan(count_chan)
+  );
+
   logic        window_valid;
   logic        window_first;
   logic [31:0] window_data;
@@ -130,10 +162,10 @@
     .clk(clk),
     .rst_n(reset_n),
     .scan_en(scan_en),
-    .in_valid(dc_valid),
-    .in_first(dc_first),
-    .in_data(dc_data),
-    .in_meta(dc_meta),
+    .in_valid(excise_valid),
+    .in_first(excise_first),
+    .in_data(excise_data),
+    .in_meta(excise_meta),
     .out_valid(window_valid),
     .out_first(window_first),
     .out_data(window_data),
@@ -299,6 +331,10 @@
     .tile_filling(tile_filling),
     .period_dropped(period_dropped),
     .frame_count(frame_count),
+    .excise_threshold(excise_threshold),
+    .excise_guard(excise_guard),
+    .count_valid(count_valid),
+    .count_chan(count_chan),
     .seq_error(error_event)
   );
 
diff -ruN a/rtl/rfft_lane_pkg.sv b/rtl/rfft_lane_pkg.sv
--- a/rtl/rfft_lane_pkg.sv
+++ b/rtl/rfft_lane_pkg.sv
@@ -14,7 +14,7 @@
   localparam int BANK_WORDS = 256;
   localparam int BANK_WIDTH = 128;
 
-  localparam logic [31:0] LANE_VERSION = 32'd1;
+  localparam logic [31:0] LANE_VERSION = 32'd2;
 
   // frame description, carried beside the sample stream and valid with its first sample; skipped counts the
   // periods, saturating, that ended with no chirp between the previous chirp's period and this one
diff -ruN a/rtl/rfft_lane_regs.sv b/rtl/rfft_lane_regs.sv
--- a/rtl/rfft_lane_regs.sv
+++ b/rtl/rfft_lane_regs.sv
@@ -35,6 +35,11 @@
   input  logic                  period_dropped,
   input  logic [15:0]           frame_count,
 
+  output logic [15:0]           excise_threshold,
+  output logic [2:0]            excise_guard,
+  input  logic                  count_valid,
+  input  logic [1:0]            count_chan,
+
   output logic                  seq_error
 );
 
@@ -45,6 +50,9 @@
   localparam logic [9:0] ADDRESS_FRAMING_ERRORS = 10'h004;
   localparam logic [9:0] ADDRESS_DMA_ERRORS = 10'h005;
   localparam logic [9:0] ADDRESS_DEBUG_ADDR = 10'h008;
+  localparam logic [9:0] ADDRESS_EXCISE_THRESHOLD = 10'h010;
+  localparam logic [9:0] ADDRESS_EXCISE_GUARD = 10'h011;
+  localparam logic [7:0] ADDRESS_EXCISE_COUNT = 8'h05;
   localparam logic [7:0] ADDRESS_DEBUG_DATA = 8'h03;
   localparam logic [3:0] ADDRESS_WINDOW = 4'h4;
 
@@ -61,6 +69,9 @@
   logic        select_dma;
   logic        select_debug_address;
   logic [3:0]  select_debug_data;
+  logic        select_threshold;
+  logic        select_guard;
+  logic [3:0]  select_count;
   logic        select_window;
 
   always_ff @(posedge clk) begin
@@ -86,6 +97,11 @@
       for (int i = 0; i < 4; i++) begin
         select_debug_data[i] <= cfg_addr == {ADDRESS_DEBUG_DATA, 2'(i)};
       end
+      select_threshold <= cfg_addr == ADDRESS_EXCISE_THRESHOLD;
+      select_guard <= cfg_addr == ADDRESS_EXCISE_GUARD;
+      for (int i = 0; i < 4; i++) begin
+        select_count[i] <= cfg_addr == {ADDRESS_EXCISE_COUNT, 2'(i)};
+      end
       select_window <= cfg_addr[9:6] == ADDRESS_WINDOW;
     end
   end
@@ -133,6 +149,46 @@
 
   assign seq_error = |error_events;
 
+  // excision settings and zeroed-sample counters, a clear followed by the same cycle's count
+  logic [3:0]       count_clear;
+  logic [3:0]       count_event;
+  logic [3:0][23:0] excise_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      excise_threshold <= 16'hffff;
+      excise_guard <= 3'd0;
+    end else begin
+      if (access_valid && access_write && select_threshold) begin
+        excise_threshold <= access_data[15:0];
+      end
+      if (access_valid && access_write && select_guard) begin
+        excise_guard <= access_data[2:0];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      count_clear[i] = access_valid & access_write & select_count[i];
+      count_event[i] = count_valid & (count_chan == 2'(i));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      excise_count <= '0;
+    end else begin
+      for (int i = 0; i < 4; i++) begin
+        if (count_clear[i]) begin
+          excise_count[i] <= 24'(count_event[i]);
+        end else if (count_event[i] && (excise_count[i] != 24'hffffff)) begin
+          excise_count[i] <= excise_count[i] + 24'd1;
+        end
+      end
+    end
+  end
+
   // window table through the window unit's table port
   assign table_valid = access_valid & select_window;
   assign table_write = access_write;
@@ -191,8 +247,11 @@
     register_data |= {32{select_framing}} & {16'd0, framing_errors};
     register_data |= {32{select_dma}} & {16'd0, dma_errors};
     register_data |= {32{select_debug_address}} & {21'd0, debug_location};
+    register_data |= {32{select_threshold}} & {16'd0, excise_threshold};
+    register_data |= {32{select_guard}} & {29'd0, excise_guard};
     for (int i = 0; i < 4; i++) begin
       register_data |= {32{select_debug_data[i]}} & debug_word[32 * i +: 32];
+      register_data |= {32{select_count[i]}} & {8'd0, excise_count[i]};
     end
   end
 
