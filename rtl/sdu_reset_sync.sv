module sdu_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    (* async_reg = "true" *) logic release_stage1;
    (* async_reg = "true" *) logic release_stage2;

    // asynchronous assert, release after two edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
        end else begin
            release_stage1 <= 1'b1;
            release_stage2 <= release_stage1;
        end
    end

    // In scan the pin drives the domain reset directly, so the tester controls it
    assign rst_sync_n = test_mode ? rst_n : release_stage2;

endmodule
