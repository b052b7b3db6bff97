# Sign-off of the flat block at 140 MHz
include = "signoff/mmu.limits.toml"
design = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
layout_dir = "build/mmu"

[files]
synth = "$synth_dir/mmu_synth.v"
def = "$layout_dir/mmu.def"
gds = "$layout_dir/mmu.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmu_shift.sdc"]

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
