/* Scan cell whose D reaches the next state while SE is 1: the bad input of make check-scan-select-bad */
library (scan_cell_leaky) {
  cell (SDFH_LEAKY) {
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI)";
    }
  }
}
