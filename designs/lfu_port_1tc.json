{
  "top": "lfu_port",
  "files": [
    "rtl/tc1/lfu_port.v",
    "rtl/port_enqueue.v",
    "rtl/port_voq_table.v",
    "rtl/port_dequeue.v",
    "rtl/port_purge.v",
    "rtl/port_free_list.v",
    "rtl/port_credit.v",
    "rtl/lp/ram_2p_128x64_gated.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lfu_tb",
    "files": [
      "rtl/lfu_top.v",
      "rtl/fence_sequencer.v",
      "rtl/credit_merge.v",
      "rtl/tc1/purge_counters.v",
      "rtl/event_log.v",
      "rtl/apb_regs.v",
      "rtl/tc1/core_regs.v",
      "rtl/tc1/ram_1p_128x64.v",
      "rtl/ram_1p_64x28.v",
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "tb/tc1/lfu_model.sv",
      "tb/tc1/lfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=flaps",
      "+test=all_links",
      "+test=dead_destination",
      "+test=pool",
      "+test=races",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=thaw"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "spec": "doc/specification.rst",
  "model": "tb/tc1/lfu_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/lfu_port_1tc/config.mk",
    "sdc": [
      "constraints/lfu_port_1tc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
