// Deliberate unknowns, included into a scratch copy of mandrel_chip

`ifdef XSIM_FAULT_EVENT
  // the first event byte turns evt_valid unknown for good
  always @(posedge evt_valid_core)
    force evt_valid_core = 1'bx;
`endif

`ifdef XSIM_FAULT_OVERFLOW
  // overflow turns unknown as the reset ends
  always @(posedge rst_n_core)
    force overflow_core = 1'bx;
`endif
