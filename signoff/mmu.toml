# Sign-off of the flat block at 140 MHz
include = "signoff/mmu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mmu_synth.v"
def = "build/mmu/6_final.def"
gds = "build/mmu/6_final.gds"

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
