// Clock gate with test enable, which the kit's Liberty gives as a statetable
// that the cell models leave out: a latch open while CLK is low, then an AND
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
