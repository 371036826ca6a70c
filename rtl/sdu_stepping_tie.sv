module sdu_stepping_tie (
    output logic stepping_b
);

    // Stepping B moves this net from the tie-low to a tie-high by a metal change
    (* dont_touch = "true" *)
    sg13g2_tielo u_cell (
        .L_LO (stepping_b)
    );

endmodule
