/* Kit update failing case: LVT sequential cells and compound gates only, no SLVT flop */
library (kit_update_no_slvt_SEQ_LVT_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.2916;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DLLx1_ASAP7_75t_L) {
    area : 0.2187;
    latch (IQ,IQN) {
      enable : "!CLK";
      data_in : "D";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (AOI22xp5_ASAP7_75t_L) {
    area : 0.08748;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)";
    }
  }
}
