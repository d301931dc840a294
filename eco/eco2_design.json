{
  "top": "txe",
  "files": [
    "build/eco2/src/rtl/txe_sync.sv",
    "build/eco2/src/rtl/txe_rstsync.sv",
    "build/eco2/src/rtl/txe_clkgate.sv",
    "build/eco2/src/rtl/txe_clamp.sv",
    "build/eco2/src/rtl/txe_sram_gen.sv",
    "build/eco2/src/rtl/txe_sram_fb.sv",
    "build/eco2/src/rtl/txe_regif.sv",
    "build/eco2/src/rtl/txe_csr.sv",
    "build/eco2/src/rtl/txe_gen_bank.sv",
    "build/eco2/src/rtl/txe_gen_bist.sv",
    "build/eco2/src/rtl/txe_outfifo.sv",
    "build/eco2/src/rtl/txe_outstage.sv",
    "build/eco2/src/rtl/txe_aon.sv",
    "build/eco2/src/rtl/txe_framer.sv",
    "build/eco2/src/rtl/txe_fbuf_ctrl.sv",
    "build/eco2/src/rtl/txe_ldpc_ctrl.sv",
    "build/eco2/src/rtl/txe_ldpc_slice.sv",
    "build/eco2/src/rtl/txe_mapper.sv",
    "build/eco2/src/rtl/txe_hop.sv",
    "build/eco2/src/rtl/txe_precoder.sv",
    "build/eco2/src/rtl/txe_fb_bist.sv",
    "build/eco2/src/rtl/txe_tx.sv",
    "build/eco2/src/rtl/txe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_dac",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pmc_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txe_tb",
    "files": [
      "build/eco2/src/tb/txe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +gen_preload",
      "+test=registers +gen_preload",
      "+test=genwrite +gen_preload",
      "+test=range +gen_preload",
      "+test=bist +gen_preload",
      "+test=bist +gen_preload +gen_fault=6:201:133:1 +gen_fault0=0:0:1 +gen_fault1=255:255:0 +gen_fault2=17:100:1 +gen_fault3=128:31:0 +gen_fault4=64:200:1 +gen_fault5=250:7:0 +gen_fault7=99:64:1 +gen_fault8=1:254:0 +fb_fault=1:40:17:0",
      "+test=drain +gen_preload",
      "+test=resets +gen_preload +verilator+rand+reset+2",
      "+test=txoff +gen_preload",
      "+test=stalls +gen_preload +seed=2",
      "+test=dactest,dacreset +gen_preload",
      "+test=crcerr +gen_preload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco2_config.mk",
    "sdc": [
      "constraints/func.sdc",
      "eco/dac_test.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
