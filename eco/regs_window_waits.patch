# The 125 MHz stepping: with clk_dsp at 8.0 ns a memory window read ends an hclk cycle
# sooner at some phases, so the testbench run regs takes 9 to 11 wait states there.
--- a/tb/hamadan_fde_tb.sv
+++ b/tb/hamadan_fde_tb.sv
@@ -970,7 +970,7 @@
                 memory_expected[index] = window_pattern(window, index);
             end
             check_window($sformatf("window 0x%04h", bases[window]), bases[window], BINS);
-            check_waits("window reads", 10, 11);
+            check_waits("window reads", 9, 11);
         end
 
         // again in the opposite order, so that a write reaching a second memory shows
