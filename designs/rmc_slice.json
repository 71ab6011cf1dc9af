{
  "top": "rmc_slice",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/slice/rmc_slice_pkg.sv",
    "rtl/common/rmc_clock_gate.sv",
    "rtl/common/rmc_data_ram.sv",
    "rtl/common/rmc_fifo.sv",
    "rtl/common/rmc_tag_ram.sv",
    "rtl/slice/rmc_slice_input.sv",
    "rtl/slice/rmc_slice_lookup.sv",
    "rtl/slice/rmc_slice_memif.sv",
    "rtl/slice/rmc_slice_rspq.sv",
    "rtl/slice/rmc_slice_table.sv",
    "rtl/slice/rmc_slice_walker.sv",
    "rtl/slice/rmc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rmc_tb",
    "files": [
      "rtl/common/rmc_clamp.sv",
      "rtl/common/rmc_gated_fifo.sv",
      "rtl/common/rmc_sync.sv",
      "rtl/top/rmc_ahb_slave.sv",
      "rtl/top/rmc_egress_arbiter.sv",
      "rtl/top/rmc_egress_column.sv",
      "rtl/top/rmc_host_ingress.sv",
      "rtl/top/rmc_lease.sv",
      "rtl/top/rmc_mem_response.sv",
      "rtl/top/rmc_power_seq.sv",
      "rtl/top/rmc_registers.sv",
      "rtl/top/rmc_return_arbiter.sv",
      "rtl/top/rmc_return_column.sv",
      "rtl/top/rmc_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/rmc_ref_model.sv",
      "tb/rmc_transport.sv",
      "tb/rmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=conflicts",
                 "+test=lease", "+test=backpressure", "+test=resets", "+test=power", "+test=power_loss",
                 "+test=mem_errors", "+test=model_cases", "+test=ahb"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rmc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/rmc_slice/config.mk", "sdc": ["flow/rmc_slice/rmc_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
