Region lock: writes to a locked region are ignored until reset

Release 1.1 let machine-mode code rewrite the BASE, LIMIT and ATTR registers of a
region whose ATTR.L is set, so a fault in the separation kernel could reopen memory
that it had locked at boot. Release 1.2 ignores such writes until rst_n, as the
physical memory protection of The RISC-V Instruction Set Manual, Volume II:
Privileged Architecture, section "Locking and Privilege Mode" does. The packet is
still accepted, sweeps and is answered as before.

The change is one term in each region's write enable, which is also the enable of
the region's clock gate. The layout makes it in metal only, with spare cells of the
release 1.1 pools (flow/lock_eco.tcl). Applied in reverse to rtl/, this patch gives
the release 1.1 RTL that rebuilds the base layers.

diff --git a/rtl/mmu_region.sv b/rtl/mmu_region.sv
index 26871d4..f50422f 100644
--- a/rtl/mmu_region.sv
+++ b/rtl/mmu_region.sv
@@ -104,7 +104,8 @@ module mmu_region #(
     logic [31:0] limit;
     logic [5:0]  attributes;
 
-    assign write_enable = config_valid & (config_region == 5'(region));
+    // A locked region ignores writes to its registers until reset
+    assign write_enable = config_valid & (config_region == 5'(region)) & ~attributes[3];
 
     mmu_clock_gate u_gate (
       .clk         (clk),
