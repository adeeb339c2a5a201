--- a/rtl/rfc_regs.sv
+++ b/rtl/rfc_regs.sv
@@ -65,6 +65,9 @@
   logic [BASE_BITS-1:0] access_data;
   logic read_error_flag;
   logic write_error_flag;
+  logic base_refused;
+  logic base_write;
+  logic base_write_taken;
   logic [REG_DATA_BITS-1:0] hit_count;
   logic [REG_DATA_BITS-1:0] miss_count;
   logic [REG_DATA_BITS-1:0] tile_count;
@@ -135,7 +138,7 @@
     case (access_address)
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_CTRL: read_value = {31'd0, drain};
-      ADDRESS_STATUS: read_value = {29'd0, write_error_flag, read_error_flag, idle};
+      ADDRESS_STATUS: read_value = {28'd0, base_refused, write_error_flag, read_error_flag, idle};
       ADDRESS_TILE_BASE: read_value = {4'd0, tile_base[0]};
       ADDRESS_TILE_BASE + 8'd1: read_value = {4'd0, tile_base[1]};
       ADDRESS_TILE_BASE + 8'd2: read_value = {4'd0, tile_base[2]};
@@ -166,6 +169,13 @@
   assign write_ctrl = access && access_write && (access_address == ADDRESS_CTRL);
   assign write_status = access && access_write && (access_address == ADDRESS_STATUS);
 
+  // A base changed while busy would move the later beats of a tile, so such a
+  // write is refused and flagged in STATUS. The access itself still ends well.
+  assign base_write = access && access_write &&
+                      (access_address[REG_ADDR_BITS-1:2] == ADDRESS_TILE_BASE[REG_ADDR_BITS-1:2] ||
+                       access_address[REG_ADDR_BITS-1:2] == ADDRESS_HDR_BASE[REG_ADDR_BITS-1:2]);
+  assign base_write_taken = base_write && idle;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tile_base <= '0;
@@ -174,10 +184,10 @@
       flush <= 1'b0;
     end else begin
       for (int p = 0; p < PICTURES; p++) begin
-        if (access && access_write && access_address == ADDRESS_TILE_BASE + 8'(p)) begin
+        if (base_write_taken && access_address == ADDRESS_TILE_BASE + 8'(p)) begin
           tile_base[p] <= access_data;
         end
-        if (access && access_write && access_address == ADDRESS_HDR_BASE + 8'(p)) begin
+        if (base_write_taken && access_address == ADDRESS_HDR_BASE + 8'(p)) begin
           hdr_base[p] <= access_data;
         end
       end
@@ -195,7 +205,13 @@
     if (!rst_n) begin
       read_error_flag <= 1'b0;
       write_error_flag <= 1'b0;
+      base_refused <= 1'b0;
     end else begin
+      if (base_write && !idle) begin
+        base_refused <= 1'b1;
+      end else if (write_status && access_data[3]) begin
+        base_refused <= 1'b0;
+      end
       if (read_error) begin
         read_error_flag <= 1'b1;
       end else if (write_status && access_data[1]) begin
