// Metal-programmable zero

module metal_option_low (
  output logic value
);

  // Hold a tie cell so that a metal-only change can rewire the net
  TIELOx1_ASAP7_75t_L u_tie (
    .L (value)
  );

endmodule
