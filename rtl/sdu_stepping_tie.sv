module sdu_stepping_tie (
    output logic stepping_b
);

    // Stepping B moves this net from the tie-low to a tie-high by a metal change
`ifdef HABU_STEPPING_B
    (* dont_touch = "true" *)
    sg13g2_tiehi u_cell (
        .L_HI (stepping_b)
    );
`else
    (* dont_touch = "true" *)
    sg13g2_tielo u_cell (
        .L_LO (stepping_b)
    );
`endif

endmodule
