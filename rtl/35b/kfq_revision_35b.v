// Revision ties

module kfq_revision_35b (
  output wire [3:0] revision
);

  // Tie each revision bit on a cell of its own
  // A later metal change moves one bit to a tie-high cell with a short wire,
  // so the cells must stay, each driving only its own bit.
  (* keep *) sg13g2_tielo u_bit0 (
    .L_LO (revision[0])
  );

  (* keep *) sg13g2_tielo u_bit1 (
    .L_LO (revision[1])
  );

  (* keep *) sg13g2_tielo u_bit2 (
    .L_LO (revision[2])
  );

  (* keep *) sg13g2_tielo u_bit3 (
    .L_LO (revision[3])
  );

endmodule
