/* deliberately wrong: the scan mux of this flop selects D while SE is 1 */
library (scan_mux_bad) {
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!SI * !SE) + (!SI * !D) + (SE * !D)";
    }
  }
}
