{
  "top": "zydeco_psq",
  "files": [
    "rtl/psq_sync.sv",
    "rtl/psq_reset_sync.sv",
    "rtl/psq_clock_gate.sv",
    "rtl/psq_async_fifo.sv",
    "rtl/psq_bank_ram.sv",
    "rtl/psq_fail_ram.sv",
    "rtl/psq_ckpt_ram.sv",
    "rtl/psq_sequencer.sv",
    "rtl/psq_vector_pipe.sv",
    "rtl/psq_window.sv",
    "rtl/psq_compare.sv",
    "rtl/psq_checkpoint.sv",
    "rtl/psq_ret_sync.sv",
    "rtl/psq_revision.sv",
    "rtl/psq_host_port.sv",
    "rtl/psq_mbist.sv",
    "rtl/zydeco_core.sv",
    "rtl/zydeco_psq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "vclk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "ret_clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "zydeco_tb",
    "files": ["model/psq_model.sv", "tb/zydeco_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=flow", "+test=match", "+test=window", "+test=faillog", "+test=banks",
                 "+test=bist", "+test=resets", "+test=phase", "+test=random", "+test=random +seed=66",
                 "+test=workload", "+test=halt"]
  },
  "spec": "doc/spec.rst",
  "model": "model/psq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mvectors_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
