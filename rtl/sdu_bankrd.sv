// One pair of spectrum banks (2*PAIR and 2*PAIR+1). Each bank is read by the
// lane that requests it, at the channel that lane presents, or accessed by the
// memory port while the engine is disabled and idle. Read data goes straight
// into a capture register at the SRAM pins, which loads only in the cycle
// after a read. Each lane gives its weight bin, and the pair returns that
// bin's half word of its capture registers when it holds the bin, else zero,
// so that 32 bits a lane, not the 128 capture bits, leave the pair.

module sdu_bankrd #(
    parameter int PAIR = 0,
    parameter int NUM_LANES = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // lane requests for this pair, lane l in bits 2l+1:2l
    input  logic [2*NUM_LANES-1:0]   bank_read,
    input  logic [9*NUM_LANES-1:0]   bank_channel,

    // memory port, bank side
    input  logic                     mem_req,
    input  logic                     mem_write,
    input  logic                     mem_sel_grid,
    input  logic [2:0]               mem_bank,
    input  logic [8:0]               mem_index,
    input  logic                     mem_half,
    input  logic [31:0]              mem_wdata,
    input  logic [3:0]               mem_wstrb,
    output logic                     bank_rvalid,
    output logic [31:0]              bank_rdata,

    // weight half words to the lanes, lane l in bits 4l+3:4l and 32l+31:32l
    input  logic [4*NUM_LANES-1:0]   weight_index,
    output logic [32*NUM_LANES-1:0]  weight_word
);

    localparam logic [2:0] BANK_LOW = 3'(2 * PAIR);
    localparam logic [2:0] BANK_HIGH = 3'(2 * PAIR + 1);

    logic [1:0][NUM_LANES-1:0] lane_request;
    logic [1:0][8:0]           lane_address;
    logic [1:0]                mem_hit;
    logic [1:0]                sram_enable;
    logic [1:0]                sram_write_enable;
    logic [1:0]                sram_read_enable;
    logic [1:0][8:0]           sram_address;
    logic [63:0]               sram_bit_mask;
    logic [31:0]               strobe_mask;
    logic [1:0][63:0]          sram_read_data;
    logic [1:0][63:0]          capture;
    logic [1:0]                capture_enable;
    logic [1:0]                mem_read_stage1;
    logic [1:0]                mem_read_stage2;
    logic                      half_stage1;
    logic                      half_stage2;
    logic [1:0][31:0]          capture_half;

    // lane requests, AND-OR of the channels
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            lane_address[side] = 9'd0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                lane_request[side][lane] = bank_read[2*lane+side];
                lane_address[side] = lane_address[side] | ({9{lane_request[side][lane]}} & bank_channel[9*lane +: 9]);
            end
        end
    end

    // memory port
    assign mem_hit[0] = mem_req & ~mem_sel_grid & (mem_bank == BANK_LOW);
    assign mem_hit[1] = mem_req & ~mem_sel_grid & (mem_bank == BANK_HIGH);

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_strobe_mask
        assign strobe_mask[8*byte_index +: 8] = {8{mem_wstrb[byte_index]}};
    end

    assign sram_bit_mask = mem_half ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

    // SRAM pins
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            sram_enable[side] = |lane_request[side] | mem_hit[side];
            sram_write_enable[side] = mem_hit[side] & mem_write;
            sram_read_enable[side] = |lane_request[side] | (mem_hit[side] & ~mem_write);
            sram_address[side] = lane_address[side] | ({9{mem_hit[side]}} & mem_index);
        end
    end

    sdu_sram_512x64 u_sram_0 (
        .clk          (clk),
        .enable       (sram_enable[0]),
        .write_enable (sram_write_enable[0]),
        .read_enable  (sram_read_enable[0]),
        .address      (sram_address[0]),
        .write_data   ({mem_wdata, mem_wdata}),
        .bit_mask     (sram_bit_mask),
        .read_data    (sram_read_data[0])
    );

    sdu_sram_512x64 u_sram_1 (
        .clk          (clk),
        .enable       (sram_enable[1]),
        .write_enable (sram_write_enable[1]),
        .read_enable  (sram_read_enable[1]),
        .address      (sram_address[1]),
        .write_data   ({mem_wdata, mem_wdata}),
        .bit_mask     (sram_bit_mask),
        .read_data    (sram_read_data[1])
    );

    // Capture at the pins, only in the cycle after a read: each half word
    // has its own clock gate, enabled by the read enable of the cycle before
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 2'b00;
        end else begin
            capture_enable <= sram_read_enable;
        end
    end

    for (genvar side = 0; side < 2; side++) begin : g_capture
        for (genvar half = 0; half < 2; half++) begin : g_half
            logic        half_clk;
            logic [31:0] value;

            sdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture_enable[side]),
                .test_enable (scan_en),
                .gated_clk   (half_clk)
            );

            always_ff @(posedge half_clk) begin
                value <= sram_read_data[side][32*half +: 32];
            end

            assign capture[side][32*half +: 32] = value;
        end
    end

    // Weight bin k lies in bank k / 2, half k % 2: this pair holds bins
    // 4 * PAIR to 4 * PAIR + 3
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_weight
        logic [3:0] bin;
        logic       pair_hit;

        assign bin = weight_index[4*lane +: 4];
        assign pair_hit = bin[3:2] == 2'(PAIR);
        assign weight_word[32*lane +: 32] = {32{pair_hit}} & capture[bin[1]][32*bin[0] +: 32];
    end

    // memory port read return, two cycles after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_read_stage1 <= 2'b00;
            mem_read_stage2 <= 2'b00;
        end else begin
            mem_read_stage1 <= mem_hit & {2{~mem_write}};
            mem_read_stage2 <= mem_read_stage1;
        end
    end

    always_ff @(posedge clk) begin
        half_stage1 <= mem_half;
        half_stage2 <= half_stage1;
    end

    assign capture_half[0] = half_stage2 ? capture[0][63:32] : capture[0][31:0];
    assign capture_half[1] = half_stage2 ? capture[1][63:32] : capture[1][31:0];
    assign bank_rvalid = |mem_read_stage2;
    assign bank_rdata = ({32{mem_read_stage2[0]}} & capture_half[0]) | ({32{mem_read_stage2[1]}} & capture_half[1]);

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    // Checks
    for (genvar side = 0; side < 2; side++) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_request[side]))
            else $error("two lanes read bank %0d in one cycle", 2 * PAIR + side);

        assert property (@(posedge clk) disable iff (!rst_n) !(mem_hit[side] && |lane_request[side]))
            else $error("lane read and memory port access to bank %0d in one cycle", 2 * PAIR + side);
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
