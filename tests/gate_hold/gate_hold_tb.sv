// Shut clock gates against the registers behind them, over one bench run
module gate_hold_tb;

  mmu_tb bench ();

  int checked;
  int lost_slot [2];
  int lost_response [2];

  // A walk slot's gate may stay shut in a descriptor wait only while nothing would change the slot
  for (genvar index = 0; index < 2; index++) begin : slot
    always @(posedge bench.dut.clk) begin
      if (bench.dut.walker.state[index] != 0) begin
        checked++;
        if (bench.dut.walker.walk_slot[index].slot_gate.enable !== 1'b1
            && bench.dut.walker.walk_slot[index].slot_next !== bench.dut.walker.slot[index]) begin
          lost_slot[index]++;
          if (lost_slot[index] <= 3)
            $display("GATE LOST walk slot %0d at %0t ns, state %0d", index, $time / 1000.0, bench.dut.walker.state[index]);
        end
      end
    end
  end

  // A response register's gate may stay shut only while the register already holds its next value
  for (genvar port = 0; port < 2; port++) begin : response
    always @(posedge bench.dut.clk) begin
      if (bench.dut.respond.rst_n === 1'b1) begin
        checked++;
        if (bench.dut.respond.response_register[port].response_gate.enable !== 1'b1
            && bench.dut.respond.response_register[port].next_response !== bench.dut.respond.response[port]) begin
          lost_response[port]++;
          if (lost_response[port] <= 3)
            $display("GATE LOST response %0d at %0t ns", port, $time / 1000.0);
        end
      end
    end
  end

  final begin
    $display("gate hold: %0d register cycles checked, lost walk slot %0d %0d, response %0d %0d",
             checked, lost_slot[0], lost_slot[1], lost_response[0], lost_response[1]);
    if (checked == 0)
      $display("GATE HOLD FAIL: nothing was checked");
    else if (lost_slot[0] + lost_slot[1] + lost_response[0] + lost_response[1] != 0)
      $display("GATE HOLD FAIL");
    else
      $display("GATE HOLD PASS");
  end

endmodule
