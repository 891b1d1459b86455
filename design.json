{
  "top": "ouidah_csi",
  "files": [
    "rtl/ocsi_pkg.sv",
    "rtl/ocsi_ahb.sv",
    "rtl/ocsi_angle.sv",
    "rtl/ocsi_beam_sel.sv",
    "rtl/ocsi_cov_banks.sv",
    "rtl/ocsi_eigen.sv",
    "rtl/ocsi_grid.sv",
    "rtl/ocsi_handshake.sv",
    "rtl/ocsi_icg.sv",
    "rtl/ocsi_intake.sv",
    "rtl/ocsi_lane.sv",
    "rtl/ocsi_opsel.sv",
    "rtl/ocsi_pack.sv",
    "rtl/ocsi_quant.sv",
    "rtl/ocsi_regfile.sv",
    "rtl/ocsi_rst_sync.sv",
    "rtl/ocsi_seq.sv",
    "rtl/ocsi_sram_256x128.sv",
    "rtl/ocsi_sync.sv",
    "rtl/ouidah_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ouidah_csi_tb",
    "files": [
      "tb/ouidah_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full",
      "+test=partial",
      "+test=idle",
      "+test=l2_8x1",
      "+test=l3_8x1",
      "+test=extremes",
      "+test=layerswap",
      "+test=stalls",
      "+test=gaps",
      "+test=gridwrite",
      "+test=resets",
      "+test=minreset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ocsi_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ouidah_csi_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.214, clause 5.2.2.2.3"
    ]
  }
}
