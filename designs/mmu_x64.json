{
  "top": "mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_sync.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_sram_256x64.sv",
    "rtl/mmu_sram_256x48.sv",
    "rtl/mmu_region.sv",
    "rtl/mmu_async_fifo.sv",
    "rtl/mmu_axi_bridge.sv",
    "rtl/mmu_port.sv",
    "rtl/mmu_arbiter.sv",
    "rtl/x64/mmu_tlb.sv",
    "rtl/mmu_respond.sv",
    "rtl/mmu_walk_cache.sv",
    "rtl/mmu_walker.sv",
    "rtl/mmu_config.sv",
    "rtl/mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.896, "target_ns": 6.896},
    {"port": "axi_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mmu_tb",
    "files": ["tb/mmu_ref_model.sv", "tb/mmu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=translate +seed=2",
      "+test=regions +seed=3",
      "+test=config +seed=4",
      "+test=interleave +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_axi +seed=7",
      "+test=axi +seed=8 +arready_high",
      "+test=axi +seed=9",
      "+test=lock +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mmu_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mmu_func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The RISC-V Instruction Set Manual, Volume II: Privileged Architecture, section Sv32: Page-Based 32-bit Virtual-Memory System"]}
}
