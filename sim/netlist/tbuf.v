// tristate buffer that synthesis leaves for the SPI data output
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
