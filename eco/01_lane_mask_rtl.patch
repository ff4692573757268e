--- a/rtl/psw_input.sv
+++ b/rtl/psw_input.sv
@@ -79,6 +79,16 @@
     assign write_slot = write_slot_base ^ transfer_last;
     assign occupancy  = count_base + {1'b0, transfer_last};
 
+    // A lane mask is taken as its run of ones from lane 0
+    logic [LANES-1:0] taken_mask;
+
+    always_comb begin
+        taken_mask[0] = vertex_side[0];
+        for (int lane = 1; lane < LANES; lane++) begin
+            taken_mask[lane] = taken_mask[lane-1] & vertex_side[lane];
+        end
+    end
+
     for (genvar slot = 0; slot < 2; slot++) begin : g_entry
         logic                  entry_load;
         logic                  entry_clock;
@@ -94,7 +104,7 @@
         );
 
         always_ff @(posedge entry_clock) begin
-            entry <= {vertex_side[5:4], vertex_side[LANES-1:0], vertex_data};
+            entry <= {vertex_side[5:4], taken_mask, vertex_data};
         end
 
         assign entry_data[slot] = entry;
