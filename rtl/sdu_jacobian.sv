// Stage 6 of the lane: the four Jacobian multiplies on the top 19 bits of
// the weighted products, each times one attenuation coefficient. Synthesis
// builds this module once, apart from the lane, and stepping B's synthesis
// takes the base's times at its ports, so both build the same gates.

module sdu_jacobian (
    input  logic [18:0] weighted_top,
    input  logic [18:0] weighted_bot,
    input  logic [15:0] mu_w,
    input  logic [15:0] mu_i,
    output logic [34:0] top_w,
    output logic [34:0] top_i,
    output logic [34:0] bot_w,
    output logic [34:0] bot_i
);

    assign top_w = 35'(weighted_top) * 35'(mu_w);
    assign top_i = 35'(weighted_top) * 35'(mu_i);
    assign bot_w = 35'(weighted_bot) * 35'(mu_w);
    assign bot_i = 35'(weighted_bot) * 35'(mu_i);

endmodule
