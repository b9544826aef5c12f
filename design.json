{
  "top": "rdp",
  "files": [
    "rtl/rdp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/map_input.sv",
    "rtl/map_writer.sv",
    "rtl/bank_group.sv",
    "rtl/peak_detector.sv",
    "rtl/peak_list.sv",
    "rtl/projector.sv",
    "rtl/key_sorter.sv",
    "rtl/pair_sweep.sv",
    "rtl/bank_address.sv",
    "rtl/read_select.sv",
    "rtl/phase_unit.sv",
    "rtl/pair_checker.sv",
    "rtl/target_output.sv",
    "rtl/ring_segment.sv",
    "rtl/config_sync.sv",
    "rtl/rdp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.575, "target_ns": 7.575},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdp_tb",
    "files": ["tb/rdp_model.sv", "tb/rdp_scene.sv", "tb/rdp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=back_to_back +seed=4",
      "+test=ring +seed=5",
      "+test=errors +seed=6",
      "+test=edges +seed=7",
      "+test=clusters +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ring +seed=10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdp_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rdp/setup.tcl", "sdc": ["constraints/rdp_func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
