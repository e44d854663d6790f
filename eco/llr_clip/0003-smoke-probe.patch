Smoke bench probes the unlisted address 0x024, since 0x018 is LLR_CLIP

diff --git a/tests/smoke/smoke_tb.sv b/tests/smoke/smoke_tb.sv
index 68825c2..d6a6cee 100644
--- a/tests/smoke/smoke_tb.sv
+++ b/tests/smoke/smoke_tb.sv
@@ -548,7 +548,7 @@ module smoke_tb;
     axi_write(12'h400, 32'h0, 4'h3, resp);
     if (resp != 2'b10)
       fail("partial PRED write not SLVERR");
-    axi_read(12'h018, data, resp);
+    axi_read(12'h024, data, resp);
     if (resp != 2'b10 || data != 0)
       fail("unlisted read not SLVERR with data 0");
     read_expect(12'h400, predictor[0], "PRED after partial write");
