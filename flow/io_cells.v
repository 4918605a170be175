// Pad buffers that the RTL instantiates, which the primitive list of Yosys
// lacks. synth_ecp5 maps them to TRELLIS_IO.
(* blackbox *) module BB (input I, input T, output O, inout B); endmodule
(* blackbox *) module OB (input I, output O); endmodule
