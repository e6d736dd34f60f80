--- a/rtl/pimc_history.sv
+++ b/rtl/pimc_history.sv
@@ -199,43 +199,76 @@
   logic        match_b;
   logic        filled_a;
   logic        filled_b;
-  logic        use_sram0_a;
-  logic        use_sram0_b;
-  logic        use_sram1_a;
-  logic        use_sram1_b;
-  logic        use_buffer0_a;
-  logic        use_buffer0_b;
-  logic        use_buffer1_a;
-  logic        use_buffer1_b;
   logic        hold_clk;
   logic [31:0] hold_a;
   logic [31:0] hold_b;
+  logic [63:0] read_words;
 
   assign match_a  = read_addr_a == buffer_addr;
   assign match_b  = read_addr_b == buffer_addr;
   assign filled_a = full | (read_addr_a < wr_ptr);
   assign filled_b = full | (read_addr_b < wr_ptr);
 
-  assign use_sram0_a   = live0 & filled_a & ~(pending0 & match_a);
-  assign use_sram0_b   = live0 & filled_b & ~(pending0 & match_b);
-  assign use_sram1_a   = live1 & filled_a & ~(pending1 & match_a);
-  assign use_sram1_b   = live1 & filled_b & ~(pending1 & match_b);
-  assign use_buffer0_a = live0 & filled_a & pending0 & match_a;
-  assign use_buffer0_b = live0 & filled_b & pending0 & match_b;
-  assign use_buffer1_a = live1 & filled_a & pending1 & match_a;
-  assign use_buffer1_b = live1 & filled_b & pending1 & match_b;
-
-  assign hr_a = ({32{use_sram0_a}}   & word_a0)
-              | ({32{use_sram1_a}}   & word_a1)
-              | ({32{use_buffer0_a}} & buffer_a0)
-              | ({32{use_buffer1_a}} & buffer_a1)
-              | ({{16{hold[1]}}, {16{hold[0]}}} & hold_a);
-
-  assign hr_b = ({32{use_sram0_b}}   & word_b0)
-              | ({32{use_sram1_b}}   & word_b1)
-              | ({32{use_buffer0_b}} & buffer_b0)
-              | ({32{use_buffer1_b}} & buffer_b1)
-              | ({{16{hold[3]}}, {16{hold[2]}}} & hold_b);
+
+  // Every half word gets its own kept copy of the live and pending flags.
+  // A single flag would gate all 64 read bits, far over the fanout limit.
+  for (genvar g = 0; g < 4; g++) begin : g_half
+    (* keep *) logic live0_copy;
+    (* keep *) logic live1_copy;
+    (* keep *) logic pending0_copy;
+    (* keep *) logic pending1_copy;
+    logic            match;
+    logic            filled;
+    logic            use_sram0;
+    logic            use_sram1;
+    logic            use_buffer0;
+    logic            use_buffer1;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        live0_copy    <= 1'b0;
+        live1_copy    <= 1'b0;
+        pending0_copy <= 1'b0;
+        pending1_copy <= 1'b0;
+      end
+      else begin
+        live0_copy    <= rd0_en;
+        live1_copy    <= rd1_en;
+        pending0_copy <= tx_accept | (pending0_copy & rd0_en);
+        pending1_copy <= tx_accept | (pending1_copy & rd1_en);
+      end
+    end
+
+    assign match  = g < 2 ? match_a : match_b;
+    assign filled = g < 2 ? filled_a : filled_b;
+
+    assign use_sram0   = live0_copy & filled & ~(pending0_copy & match);
+    assign use_sram1   = live1_copy & filled & ~(pending1_copy & match);
+    assign use_buffer0 = live0_copy & filled & pending0_copy & match;
+    assign use_buffer1 = live1_copy & filled & pending1_copy & match;
+
+    // The words are indexed in place, because a wire that joins the two
+    // ports would give the buffer and hold registers its name in synthesis.
+    localparam int Low = 16 * (g % 2);
+
+    if (g < 2) begin : g_port_a
+      assign read_words[16*g +: 16] = ({16{use_sram0}}   & word_a0[Low +: 16])
+                                    | ({16{use_sram1}}   & word_a1[Low +: 16])
+                                    | ({16{use_buffer0}} & buffer_a0[Low +: 16])
+                                    | ({16{use_buffer1}} & buffer_a1[Low +: 16])
+                                    | ({16{hold[g]}}     & hold_a[Low +: 16]);
+    end
+    else begin : g_port_b
+      assign read_words[16*g +: 16] = ({16{use_sram0}}   & word_b0[Low +: 16])
+                                    | ({16{use_sram1}}   & word_b1[Low +: 16])
+                                    | ({16{use_buffer0}} & buffer_b0[Low +: 16])
+                                    | ({16{use_buffer1}} & buffer_b1[Low +: 16])
+                                    | ({16{hold[g]}}     & hold_b[Low +: 16]);
+    end
+  end
+
+  assign hr_a = read_words[31:0];
+  assign hr_b = read_words[63:32];
 
   // Second slot of each antenna reuses the words of the first
   pimc_clock_gate u_hold_gate (
