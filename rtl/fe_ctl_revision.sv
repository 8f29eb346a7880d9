module fe_ctl_revision #(
  parameter logic [7:0] VALUE = 8'h30
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own, and its net is strapped to one of them, so a
  // new value is a change of metal only. Both cells are kept through synthesis and layout.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
