// Select of one held-set bit position: a kit 4-to-1 multiplexer among the
// four registers that one read-data bit position of a bank pair loads (the
// upper and lower bank of the channel, slot 0 and slot 1), by the slot and
// the bank, kept by synthesis as one cell so that placement puts it between
// them in the channel. Left to synthesis, the selects merged into one
// AND-OR whose gates placement put at the channel mouth, and all 256 bits
// of a pair and lane ran the length of the channel; with this cell 64 do
// (runs/029_power_recovery.rst).

module sdu_held_select (
    input  logic side_0_slot_0,
    input  logic side_0_slot_1,
    input  logic side_1_slot_0,
    input  logic side_1_slot_1,
    input  logic slot,
    input  logic side,
    output logic selected
);

    sg13g2_mux4_1 u_cell (
        .X  (selected),
        .A0 (side_0_slot_0),
        .A1 (side_0_slot_1),
        .A2 (side_1_slot_0),
        .A3 (side_1_slot_1),
        .S0 (slot),
        .S1 (side)
    );

endmodule
