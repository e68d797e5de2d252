/* Signal pads as buffers, so that held test pins reach the core as constants */
library (proof_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  cell (sg13g2_IOPadIn) {
    area : 1;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut30mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
}
