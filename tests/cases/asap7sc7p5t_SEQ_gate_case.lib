/* Bad input for scripts/gate_arc_lib.py: a sequential library whose clock gate has no conditional clock arc.
   The script must fail on it. Written for this project's checks. */
library (asap7sc7p5t_SEQ_gate_case) {
  cell (ICG_CASE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_rise;
      }
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
    }
  }
}
