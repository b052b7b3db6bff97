// Sweeps of the wide-memory TLB against its SRAM words, over one bench run: a sweep may skip a
// way only where the word that it would clear is zero already
module sweep_skip_tb;

  mmu_tb bench ();

  int swept;
  int skipped;
  int wrong;

  for (genvar way = 0; way < 4; way++) begin : way_check
    always @(posedge bench.dut.clk) begin
      if (bench.dut.tlb.access_sweep === 1'b1) begin
        if (bench.dut.tlb.tlb_way[way].way_sweep === 1'b1) begin
          swept++;
        end else begin
          skipped++;
          if (bench.dut.tlb.tlb_way[way].way_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.dut.tlb.access_index]
              !== 64'd0) begin
            wrong++;
            if (wrong <= 3)
              $display("SWEEP SKIP LOST way %0d set %0d at %0t ns", way, bench.dut.tlb.access_index, $time / 1000.0);
          end
        end
      end
    end
  end

  final begin
    $display("sweep skip: %0d way writes, %0d skipped, %0d skipped words not zero", swept, skipped, wrong);
    if (skipped == 0)
      $display("SWEEP SKIP FAIL: no sweep write was skipped");
    else if (wrong != 0)
      $display("SWEEP SKIP FAIL");
    else
      $display("SWEEP SKIP PASS");
  end

endmodule
