{
  "top": "nikau_rmc",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/rmc_slice_pkg.sv",
    "rtl/nikau_rmc.sv",
    "rtl/rmc_bist_controller.sv",
    "rtl/rmc_clock_divider.sv",
    "rtl/rmc_clock_gate.sv",
    "rtl/rmc_collar_1rw.sv",
    "rtl/rmc_collar_2p.sv",
    "rtl/rmc_dispatch.sv",
    "rtl/rmc_ingress.sv",
    "rtl/rmc_list_fetch.sv",
    "rtl/rmc_receive_queue.sv",
    "rtl/rmc_registers.sv",
    "rtl/rmc_reorder_buffer.sv",
    "rtl/rmc_result_merge.sv",
    "rtl/rmc_rf_128x64.sv",
    "rtl/rmc_skid_buffer.sv",
    "rtl/rmc_slice.sv",
    "rtl/rmc_slice_input.sv",
    "rtl/rmc_slice_match.sv",
    "rtl/rmc_slice_output.sv",
    "rtl/rmc_slice_segment.sv",
    "rtl/rmc_slice_set_state.sv",
    "rtl/rmc_slice_tag_pipe.sv",
    "rtl/rmc_slice_trackers.sv",
    "rtl/rmc_sram_256x128.sv",
    "rtl/rmc_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nikau_tb",
    "files": [
      "tb/nikau_tb_fault.sv",
      "tb/nikau_tb_pkg.sv",
      "tb/nikau_tb_memory.sv",
      "tb/nikau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=bist +seed=3 +bist_fault=7 +bist_fault_path=u_slice1.g_data_ram[1]",
      "+test=overflow,kinds,fetches,late_writes,shared_limit +seed=4",
      "+test=diversion +seed=5",
      "+test=axi_error +seed=6",
      "+test=random +seed=7",
      "+test=random +stress=1 +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_lite +seed=10",
      "+test=clears +seed=11",
      "+test=registers +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": [
    "doc/interface.rst",
    "doc/plan.rst"
  ],
  "model": "model/rmc_model.py",
  "macros": [
    "rmc_slice",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nikau_rmc.mk",
    "sdc": [
      "constraints/nikau_rmc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "UUC: Uniformly Utilised Last Level Cache of Modern Multicore Processors"
    ]
  }
}
