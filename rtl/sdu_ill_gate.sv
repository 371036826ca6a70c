module sdu_ill_gate (
    input  logic ill_raw,
    input  logic stepping_b,
    output logic ill_flag
);

    // Kept as one kit gate so that the base netlist carries the ungated flag
    (* dont_touch = "true" *)
    sg13g2_and2_1 u_cell (
        .X (ill_flag),
        .A (ill_raw),
        .B (stepping_b)
    );

endmodule
