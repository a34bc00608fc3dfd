{
  "top": "ptw_slice",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/lib/ptw_icg.sv",
    "rtl/lib/ptw_sram_64x256.sv",
    "rtl/lib/ptw_sram_256x32.sv",
    "rtl/slice/ptw_slice.sv",
    "rtl/slice/ptw_slice_arbiter.sv",
    "rtl/slice/ptw_slice_bank.sv",
    "rtl/slice/ptw_slice_context.sv",
    "rtl/slice/ptw_slice_decode.sv",
    "rtl/slice/ptw_slice_intake.sv",
    "rtl/slice/ptw_slice_lookup.sv",
    "rtl/slice/ptw_slice_outstanding.sv",
    "rtl/slice/ptw_slice_predictor.sv",
    "rtl/slice/ptw_slice_set_index.sv",
    "rtl/slice/ptw_slice_tags.sv",
    "rtl/slice/ptw_slice_walkers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptw_tb",
    "files": [
      "rtl/lib/ptw_sync.sv",
      "rtl/lib/ptw_reset_sync.sv",
      "rtl/top/ptw.sv",
      "rtl/top/ptw_bank_scheduler.sv",
      "rtl/top/ptw_column_merge.sv",
      "rtl/top/ptw_command.sv",
      "rtl/top/ptw_completion.sv",
      "rtl/top/ptw_dealer.sv",
      "rtl/top/ptw_fifo.sv",
      "rtl/top/ptw_invalidate_tracker.sv",
      "rtl/top/ptw_port_buffer.sv",
      "rtl/top/ptw_read_hold.sv",
      "rtl/top/ptw_read_return.sv",
      "rtl/top/ptw_reg_bridge.sv",
      "rtl/top/ptw_reg_file.sv",
      "rtl/top/ptw_reset.sv",
      "rtl/top/ptw_slice_queue.sv",
      "rtl/top/ptw_write_arbiter.sv",
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_tb_channel.sv",
      "tb/ptw_tb_host.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=errors",
      "+test=backpressure +seed=5",
      "+test=orderings +seed=3",
      "+test=prefetch",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=writeback",
      "+test=victims",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ptw_tb_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptw_slice/setup.tcl",
    "sdc": [
      "constraints/ptw_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_warm_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MAC: Metadata Acceleration for Sustainable Performance in Big-Data Systems with CXL DRAM"
    ]
  }
}
