// Behavioural model of the ECP5 bidirectional pad buffer, T high releases the pad
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
