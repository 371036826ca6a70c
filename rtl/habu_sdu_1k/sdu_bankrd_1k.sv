// One 1024x64 spectrum bank of the four-bank derivative, in place of the
// base's bank pair PAIR (banks 2*PAIR and 2*PAIR+1). The pair's bank side
// becomes SRAM address bit 0: side 0 holds the base's bank 2*PAIR at
// {channel, 0}, side 1 bank 2*PAIR+1 at {channel, 1}, so a lane's two reads
// of a ray fall in the cycles of the base's two banks and the SRAM takes
// the OR of both sides' requests. Read data goes straight into the held
// sets at the SRAM pins, four a lane and bit position (side and slot), and
// the selects, weight words and read-back are those of the base's pair.

module sdu_bankrd_1k #(
    parameter int PAIR = 0,
    parameter int NUM_LANES = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // lane requests for this bank, lane l in bits 2l+1:2l (side 1, side 0)
    input  logic [2*NUM_LANES-1:0]   bank_read,
    input  logic [9*NUM_LANES-1:0]   bank_channel,
    input  logic [NUM_LANES-1:0]     bank_slot,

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

    // weight half words to the lanes, lane l in bits 4l+3:4l, l and
    // 32l+31:32l: the bin and slot of the next cycle's word
    input  logic [4*NUM_LANES-1:0]   weight_index,
    input  logic [NUM_LANES-1:0]     weight_slot,
    output logic [32*NUM_LANES-1:0]  weight_word
);

    logic [1:0][NUM_LANES-1:0] lane_request;
    logic [1:0][8:0]           lane_address;
    logic [1:0]                side_request;
    logic [1:0]                mem_hit;
    logic                      mem_access;
    logic                      sram_enable;
    logic                      sram_write_enable;
    logic                      sram_read_enable;
    logic [9:0]                sram_address;
    logic [63:0]               sram_bit_mask;
    logic [31:0]               strobe_mask;
    logic [63:0]               sram_read_data;
    logic [1:0][NUM_LANES-1:0][1:0]       set_request;
    logic [1:0][NUM_LANES-1:0][1:0]       set_load;
    logic [1:0][NUM_LANES-1:0][1:0][63:0] held;
    logic [NUM_LANES-1:0][63:0]           side_words;
    logic [1:0]                mem_read_stage1;
    logic [1:0]                mem_read_stage2;
    logic                      half_stage1;
    logic                      half_stage2;

    // lane requests by side, AND-OR of the channels
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            lane_address[side] = 9'd0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                lane_request[side][lane] = bank_read[2*lane+side];
                lane_address[side] = lane_address[side] | ({9{lane_request[side][lane]}} & bank_channel[9*lane +: 9]);
            end
            side_request[side] = |lane_request[side];
        end
    end

    // memory port: the base's bank 2 * PAIR + side is this bank's side
    assign mem_access = mem_req & ~mem_sel_grid & (mem_bank[2:1] == 2'(PAIR));
    assign mem_hit[0] = mem_access & ~mem_bank[0];
    assign mem_hit[1] = mem_access & mem_bank[0];

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_strobe_mask
        assign strobe_mask[8*byte_index +: 8] = {8{mem_wstrb[byte_index]}};
    end

    assign sram_bit_mask = mem_half ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

    // SRAM pins: the OR of both sides' requests, with the side as address bit 0
    assign sram_enable = side_request[0] | side_request[1] | mem_access;
    assign sram_write_enable = mem_access & mem_write;
    assign sram_read_enable = side_request[0] | side_request[1] | (mem_access & ~mem_write);
    assign sram_address[9:1] = lane_address[0] | lane_address[1] | ({9{mem_access}} & mem_index);
    assign sram_address[0] = side_request[1] | mem_hit[1];

    sdu_sram_1024x64 u_sram (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .read_enable  (sram_read_enable),
        .address      (sram_address),
        .write_data   ({mem_wdata, mem_wdata}),
        .bit_mask     (sram_bit_mask),
        .read_data    (sram_read_data)
    );

    // Held sets at the pins. A set's load enable is registered with the
    // request, from the requesting lane, the side and the slot that the lane
    // names (a memory-port read: lane 0, slot 0), so that the set loads in
    // the cycle after the read; each half word of each set has its own
    // clock gate. The SRAM's read data feeds the sets of both sides, and
    // only the side that was read loads.
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                for (int slot = 0; slot < 2; slot++) begin
                    set_request[side][lane][slot] = lane_request[side][lane] & (bank_slot[lane] == 1'(slot));
                end
            end
            set_request[side][0][0] = set_request[side][0][0] | (mem_hit[side] & ~mem_write);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_load <= '0;
        end else begin
            set_load <= set_request;
        end
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
        for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
            for (genvar slot = 0; slot < 2; slot++) begin : g_set
                for (genvar half = 0; half < 2; half++) begin : g_half
                    logic        half_clk;
                    logic [31:0] value;

                    sdu_clock_gate u_gate (
                        .clk         (clk),
                        .enable      (set_load[side][lane][slot]),
                        .test_enable (scan_en),
                        .gated_clk   (half_clk)
                    );

                    always_ff @(posedge half_clk) begin
                        value <= sram_read_data[32*half +: 32];
                    end

                    assign held[side][lane][slot][32*half +: 32] = value;
                end
            end
        end
    end

    // Weight bin k lies in bank k / 4, side (k / 2) % 2, half k % 2: this
    // bank holds bins 4 * PAIR to 4 * PAIR + 3. As in the base's pair, the
    // bank registers for each lane whether it holds the next cycle's bin and,
    // only then, the bin's side, half and slot; each of the 64 read-data bit
    // positions selects among its four held registers in one cell between
    // them, and the lane's word is the half that the bin names, or zero.
    // Lane 0's selects hold the side read and slot 0 in the cycle of a
    // memory-port read-back, so that the read-back takes the same wires.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_weight
        logic        next_hit;
        logic        pair_hit;
        logic        side;
        logic        half;
        logic        slot;
        logic [63:0] side_word;

        assign next_hit = weight_index[4*lane + 2 +: 2] == 2'(PAIR);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_hit <= 1'b0;
                side <= 1'b0;
                half <= 1'b0;
                slot <= 1'b0;
            end else if ((lane == 0) && |mem_read_stage1) begin
                pair_hit <= 1'b0;
                side <= mem_read_stage1[1];
                half <= 1'b0;
                slot <= 1'b0;
            end else begin
                pair_hit <= next_hit;
                if (next_hit) begin
                    side <= weight_index[4*lane + 1];
                    half <= weight_index[4*lane];
                    slot <= weight_slot[lane];
                end
            end
        end

        for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
            sdu_held_select u_select (
                .side_0_slot_0 (held[0][lane][0][bit_index]),
                .side_0_slot_1 (held[0][lane][1][bit_index]),
                .side_1_slot_0 (held[1][lane][0][bit_index]),
                .side_1_slot_1 (held[1][lane][1][bit_index]),
                .slot          (slot),
                .side          (side),
                .selected      (side_word[bit_index])
            );
        end

        assign weight_word[32*lane +: 32] = ({32{pair_hit & ~half}} & side_word[31:0])
                                          | ({32{pair_hit & half}} & side_word[63:32]);
        assign side_words[lane] = side_word;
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

    // read-back: lane 0's selects hold the side read and slot 0 in this cycle
    assign bank_rvalid = |mem_read_stage2;
    assign bank_rdata = {32{bank_rvalid}} & (half_stage2 ? side_words[0][63:32] : side_words[0][31:0]);

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    // Checks: one SRAM serves both sides, so at most one read of it a cycle
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_check_lane
        assert property (@(posedge clk) disable iff (!rst_n) !(lane_request[0][lane] && lane_request[1][lane]))
            else $error("lane %0d reads both sides of bank %0d (banks %0d and %0d of the base) in one cycle", lane,
                        PAIR, 2 * PAIR, 2 * PAIR + 1);
    end

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({lane_request[1], lane_request[0]}))
        else $error("two reads of bank %0d in one cycle", PAIR);

    assert property (@(posedge clk) disable iff (!rst_n) !(mem_access && (side_request[0] || side_request[1])))
        else $error("lane read and memory port access to bank %0d in one cycle", PAIR);
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
