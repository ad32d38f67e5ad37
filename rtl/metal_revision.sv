// Metal revision field

module metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Every bit has a tie-high and a tie-low cell side by side, and its net
  // sits on the one that gives VALUE. The other output is left open, so that
  // a metal-only revision can move the net across. Both branches carry one
  // label, so the cell names do not depend on VALUE.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VALUE[i]) begin : g_cells
      TIEHIx1_ASAP7_75t_R u_high (
        .H (revision[i])
      );
      TIELOx1_ASAP7_75t_R u_low (
        .L ()
      );
    end else begin : g_cells
      TIEHIx1_ASAP7_75t_R u_high (
        .H ()
      );
      TIELOx1_ASAP7_75t_R u_low (
        .L (revision[i])
      );
    end
  end

endmodule
