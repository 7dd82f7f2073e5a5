{
  "top": "ofdmrx_band",
  "files": [
    "build/eco/rtl/ofdmrx_pkg.sv",
    "build/eco/rtl/ofdmrx_tables_pkg.sv",
    "build/eco/rtl/fft_cross_butterfly.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/fft_sdf_stage.sv",
    "build/eco/rtl/fft_twiddle16.sv",
    "build/eco/rtl/fft_twiddle64.sv",
    "build/eco/rtl/fft_pipeline.sv",
    "build/eco/rtl/cordic_angle_serial.sv",
    "build/eco/rtl/freq_estimator.sv",
    "build/eco/rtl/correction_table.sv",
    "build/eco/rtl/nco_derotator.sv",
    "build/eco/rtl/pilot_extract.sv",
    "build/eco/rtl/band_backend.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/cp_correlator.sv",
    "build/eco/rtl/cp_sync.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/input_fifo.sv",
    "build/eco/rtl/phase_detector.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ofdmrx_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "smp_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofdmrx_band_tb",
    "files": [
      "build/eco/tb/ofdmrx_tb_pkg.sv",
      "build/eco/tb/converter_model.sv",
      "build/eco/tb/ofdmrx_band_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 1,
    "timescale": "1ps/1fs",
    "plusargs": [
      "+test=steady +cases=build/eco/tests/cases",
      "+test=gap +cases=build/eco/tests/cases",
      "+test=phase +cases=build/eco/tests/cases",
      "+test=steps +cases=build/eco/tests/cases",
      "+test=reset +cases=build/eco/tests/cases",
      "+test=track +cases=build/eco/tests/cases",
      "+test=loss +cases=build/eco/tests/cases",
      "+test=tie +cases=build/eco/tests/cases",
      "+test=acq_gap +cases=build/eco/tests/cases",
      "+test=align_gap +cases=build/eco/tests/cases",
      "+test=release +cases=build/eco/tests/cases",
      "+test=acq_restart +cases=build/eco/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/ofdmrx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofdmrx_band/config.mk",
    "sdc": [
      "constraints/ofdmrx_band_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
