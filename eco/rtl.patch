frame_ctrl keeps the reset value of 4 in blank_count, because that register is loaded
from BLANK at the start of every integration before it is used, and never reaches a port.

--- a/rtl/spol/spol_regs.sv
+++ b/rtl/spol/spol_regs.sv
@@ -79,14 +79,14 @@
     if (!rst_n) begin
       enable     <= 1'b0;
       diode_half <= 16'd16;
-      blank      <= 8'd4;
+      blank      <= 8'd6;
       cycles     <= 16'd1;
       threshold  <= '0;
     end else if (write) begin
       case (req_addr)
         ADDR_CTRL:       enable <= req_wdata[0];
         ADDR_DIODE_HALF: diode_half <= req_wdata[15:0];
-        ADDR_BLANK:      blank <= (req_wdata[7:0] < 8'd4) ? 8'd4 : req_wdata[7:0];
+        ADDR_BLANK:      blank <= (req_wdata[7:0] < 8'd6) ? 8'd6 : req_wdata[7:0];
         ADDR_CYCLES:     cycles <= req_wdata[15:0];
         ADDR_THRESHOLD:  threshold <= req_wdata;
         default:         ;
