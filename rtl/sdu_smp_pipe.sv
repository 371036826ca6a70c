module sdu_smp_pipe (
    input  logic        clk,
    input  logic [95:0] smp_in,
    output logic [95:0] smp_out
);

    logic [95:0] smp_stage1;
    logic [95:0] smp_stage2;

    // stage 1, at the west pins
    always_ff @(posedge clk) begin
        smp_stage1 <= smp_in;
    end

    // stage 2, at the east pins
    always_ff @(posedge clk) begin
        smp_stage2 <= smp_stage1;
    end

    assign smp_out = smp_stage2;

endmodule
