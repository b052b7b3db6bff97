# Sign-off of the 160 MHz revision, made by timing ECO rounds on the routed 140 MHz database
include = "signoff/mmu.limits.toml"
name = "mmu_160"
design = "designs/mmu_160.json"
patience = 3

[vars]
synth_dir = "build/synth"
base_dir = "build/mmu"
eco_dir = "build/mmu_160"

# The ECO keeps the frozen netlist's logic, so the synthesized netlist stays the reference
[files]
synth = "$synth_dir/mmu_synth.v"
def = "$eco_dir/mmu.def"
gds = "$eco_dir/mmu.gds"

[power]
# The workload run up to the end of its sustained mix; its last section waits on held reads
to_ns = "mix_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/mmu_func.sdc"]
vars = { CLK_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/mmu_shift.sdc"]

# The rounds may resize, buffer and move cells, so placement is not kept. The start is the
# routed base before fill, which no frozen item covers: after a round that changes nothing,
# the filled DEF would equal the final one byte for byte, and the check refuses to compare a
# layout with itself.
#
# The clock tree is kept but for the capture delay of round 2: one delay buffer
# (eco_capture_delay*) between a leaf net and the clock pin of the register below. This register
# captures a tag SRAM read that sizes could not bring to the margin, because the SRAMs' clock
# branches part from the registers' near the root and the derates on both take about 0.12 ns
# (run record "160 MHz timing ECO"). The names are those that round 2 reports.
[frozen]
start = "$base_dir/8_antenna.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "after netlist freeze the logic, pins and power grid stay as in the 140 MHz database, and so does the clock tree but for one delay buffer before the clock pin of an SRAM capture register, added in round 2 because sizes alone left its SRAM read without setup margin"
except = ["eco_capture_delay*", "tlb.way_tag[73]$_DFF_P_"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan flops and chains are added by the layout scripts
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Port budgets in scan shift: the tester's own timing at 25 MHz
[[timing.port]]
name = ["if_*", "ls_*", "fault_irq", "m_axi_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports in function carry the core port budgets of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

# Inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rdata[8]", "m_axi_rdata[9]"]
reason = "every read is a single beat, so rlast carries nothing; descriptor bits 9:8 are the RSW field, which Sv32 leaves to software"

# Clock-domain crossings of the descriptor bridge
[[crossing]]
scheme = "synchroniser"
from = ["axi_bridge.acknowledge", "axi_bridge.clear_request", "axi_bridge.reset_request", "axi_bridge.u_request_fifo.read_gray", "axi_bridge.u_request_fifo.write_gray", "axi_bridge.u_response_fifo.write_gray"]
reason = "the link-clear handshake flags and the Gray FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["axi_bridge.u_request_fifo.g_entry[*].word"]
to = ["axi_bridge.m_axi_araddr", "axi_bridge.m_axi_arid"]
reason = "request FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["axi_bridge.u_response_fifo.g_entry[*].word"]
to = ["axi_bridge.response_error", "axi_bridge.response_id", "axi_bridge.response_word"]
reason = "response FIFO words are read only after the synchronized write pointer shows them written"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["core_reset.first_stage", "core_reset.second_stage"]
reason = "asserted asynchronously, released through the clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_rst_n"]
to = ["axi_reset.first_stage", "axi_reset.second_stage"]
reason = "asserted asynchronously, released through the axi_clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_reset.second_stage", "core_reset.second_stage"]
reason = "the link between the domains is reset only while both domain resets are asserted, released through a reset synchronizer on each clock"

# ECO targets
# The clock runs at the 160 MHz period, no cell of the base is removed, and the rounds together
# touch no more than three rounds may (each 4% of the base's 23,189 instances, fill, decap and
# spare pools aside, checked by the ECO stage round by round)
[[goal]]
figure = "period_ns"
max = 6.25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 2781

# Faults special to this design
# Region writes that a lock must ignore: the lock term dropped, read from the X bit, or left off LIMIT
[[fault]]
patch = "tests/faults/lock_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_limit_open.patch"
fails = "bench"
