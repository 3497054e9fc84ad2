// Release 1.8's STATUS.idle as a cut on release 1.7's layout: the base's
// idle, both banks free, and its complement give their loads to these
// outputs, which also need no word counted and no symbol in the output
// stream (scripts/eco_diff.py --cut-netlist, bindings in idle_cut.json)
module idle_cut (idle_old, words_open_0, words_open_1, words_open_2, symbol_valid, tvalid, idle, idle_n);
  input idle_old;
  input words_open_0;
  input words_open_1;
  input words_open_2;
  input symbol_valid;
  input tvalid;
  output idle;
  output idle_n;
  wire quiet;
  sky130_fd_sc_hd__nor4_1 nothing_open (.A(words_open_0), .B(words_open_1), .C(words_open_2), .D(symbol_valid), .Y(quiet));
  sky130_fd_sc_hd__and3b_1 idle_true (.A_N(tvalid), .B(quiet), .C(idle_old), .X(idle));
  sky130_fd_sc_hd__nand3b_1 idle_false (.A_N(tvalid), .B(quiet), .C(idle_old), .Y(idle_n));
endmodule
