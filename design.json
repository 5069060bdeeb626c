{
  "top": "rosario_ami",
  "files": [
    "rtl/cells/bit_sync.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/sram_1p_256x128.sv",
    "rtl/cells/sram_1p_256x32.sv",
    "rtl/cells/sram_2p_128x64.sv",
    "rtl/cells/sram_2p_64x64.sv",
    "rtl/gated_register.sv",
    "rtl/store_intake.sv",
    "rtl/slot_buffer.sv",
    "rtl/launch_queue.sv",
    "rtl/credit_coalescer.sv",
    "rtl/credit_stage.sv",
    "rtl/staging_queue.sv",
    "rtl/flit_formatter.sv",
    "rtl/transmit_status.sv",
    "rtl/transmit_path.sv",
    "rtl/async_fifo.sv",
    "rtl/net_transmit.sv",
    "rtl/net_receive.sv",
    "rtl/network_interface.sv",
    "rtl/receive_dispatch.sv",
    "rtl/receive_buffer.sv",
    "rtl/load_port.sv",
    "rtl/receive_path.sv",
    "rtl/table_access.sv",
    "rtl/apb_registers.sv",
    "rtl/rosario_ami.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_net",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_net_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosario_ami_tb",
    "files": [
      "tb/rosario_ami_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=store",
      "+test=credit",
      "+test=link",
      "+test=receive",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_net",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=test_mode",
      "+test=reset_split +reset_lag +verilator+error+limit+50"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
