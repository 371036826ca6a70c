// Ray admission and start estimates. A free-running window counter on the
// ungated clock sets every slot's start cycle T; ray_ready is high only in
// cycles T-8 to T-4 of a slot that will be free at T, while credits allow and
// no ray already waits for T. An accepted ray reads its start estimate from
// the grid SRAM at {lzc(top), lzc(bottom)} and waits in the hold and capture
// registers until the start register loads at the end of cycle T-1.

module sdu_input #(
    parameter int NUM_LANES = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // ray input
    input  logic                     ray_valid,
    output logic                     ray_ready,
    input  logic [63:0]              ray_data,

    // control and events
    input  logic                     ctrl_enable,
    input  logic                     result_left,
    output logic                     engine_busy,
    output logic [2:0]               engine_in_flight,
    output logic                     ray_accepted,

    // schedule and slots
    output logic [4:0]               window,
    input  logic [2*NUM_LANES-1:0]   slot_valid,
    input  logic [2*NUM_LANES-1:0]   slot_final,

    // start register to the lanes
    output logic [2*NUM_LANES-1:0]   start_slot,
    output logic [15:0]              start_tw,
    output logic [15:0]              start_ti,
    output logic [23:0]              start_m_top,
    output logic [23:0]              start_m_bot,
    output logic [8:0]               start_channel,
    output logic [6:0]               start_tag,

    // memory port, grid side
    input  logic                     mem_req,
    input  logic                     mem_write,
    input  logic                     mem_sel_grid,
    input  logic [7:0]               mem_index,
    input  logic [31:0]              mem_wdata,
    input  logic [3:0]               mem_wstrb,
    output logic                     grid_rvalid,
    output logic [31:0]              grid_rdata
);

    localparam int SLOTS = 2 * NUM_LANES;
    localparam logic [2:0] CREDIT_LIMIT = 3'(3 * NUM_LANES);

    // schedule
    logic [4:0]       window_next;
    logic [SLOTS-1:0] start_next;
    logic [SLOTS-1:0] admit_open_next;
    logic [SLOTS-1:0] slot_free;

    // admission and credits
    logic             accept;
    logic             ray_ready_next;
    logic             pending;
    logic             pending_next;
    logic             start_load;
    logic [2:0]       credits;
    logic [2:0]       credits_next;
    logic             credit_ok_next;

    // input pipeline
    logic [63:0]      accept_data;
    logic             accept_valid;
    logic [3:0]       lzc_top;
    logic [3:0]       lzc_bot;
    logic [7:0]       grid_address;
    logic [63:0]      hold_data;
    logic [31:0]      grid_capture;
    logic [1:0]       accept_clk;
    logic [1:0]       hold_clk;
    logic             grid_capture_enable;
    logic             grid_capture_clk;
    logic             start_estimate_clk;
    logic             start_ray_clk;

    // grid SRAM
    logic             grid_hit;
    logic             grid_enable;
    logic             grid_write_enable;
    logic             grid_read_enable;
    logic [7:0]       grid_sram_address;
    logic [31:0]      grid_bit_mask;
    logic [31:0]      grid_read_data;
    logic             grid_mem_read_stage1;
    logic             grid_mem_read_stage2;

    // Leading-zero count of a 24-bit transmission, saturated at 15: only
    // bits 23 to 9 can give a count below 15.
    function automatic logic [3:0] coarse_log2(input logic [23:0] signal);
        coarse_log2 = 4'd15;
        for (int bit_index = 9; bit_index < 24; bit_index++) begin
            if (signal[bit_index]) begin
                coarse_log2 = 4'(23 - bit_index);
            end
        end
    endfunction

    // window counter, ungated
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 5'd0;
        end else begin
            window <= window_next;
        end
    end

    assign window_next = window + 5'd1;

    // Decodes for the next cycle: slot s of lane l starts when the lane's
    // phase (window - 8l) is 16s, and takes rays 8 to 4 cycles before that.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_schedule
        logic [4:0] phase_next;

        assign phase_next = window_next - 5'(8 * lane);

        for (genvar slot = 0; slot < 2; slot++) begin : g_slot
            assign start_next[2*lane+slot] = phase_next == 5'(16 * slot);
            assign admit_open_next[2*lane+slot] = (phase_next[4:3] == {~1'(slot), 1'b1}) & (phase_next[2:0] <= 3'd4);
        end
    end

    // A slot is free for a new ray when empty or in its final window. The
    // lanes change these flags only at a slot's own window start, so the
    // values one cycle before each admission cycle are the ones at T.
    assign slot_free = ~slot_valid | slot_final;

    // admission
    assign accept = ray_valid & ray_ready;
    assign start_load = pending & |start_next;
    assign pending_next = (pending | accept) & ~start_load;

    // credits, held from acceptance until the result leaves
    assign credits_next = credits + 3'(accept) - 3'(result_left);

    // A credit released in this cycle counts from the next one, which keeps
    // res_ready on the east edge off the path to ray_ready on the west edge
    assign credit_ok_next = (credits + 3'(accept)) < CREDIT_LIMIT;

    // Registered one cycle ahead from the schedule, so the port sees a flop.
    // It falls one cycle after ENABLE clears, before the AXI write completes.
    assign ray_ready_next = |(admit_open_next & slot_free) & ctrl_enable & credit_ok_next & ~pending_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ray_ready <= 1'b0;
            pending <= 1'b0;
            credits <= 3'd0;
            accept_valid <= 1'b0;
        end else begin
            ray_ready <= ray_ready_next;
            pending <= pending_next;
            credits <= credits_next;
            accept_valid <= accept;
        end
    end

    assign engine_in_flight = credits;
    assign engine_busy = |credits;
    assign ray_accepted = accept_valid;

    // Accept register at the port. It loads in every cycle in which
    // ray_ready is high, and accept_valid marks the cycle after an
    // acceptance, in which the grid read is issued. The hold register loads
    // in that cycle. Each has a clock gate a half word.
    for (genvar half = 0; half < 2; half++) begin : g_accept
        sdu_clock_gate u_accept_gate (
            .clk         (clk),
            .enable      (ray_ready),
            .test_enable (scan_en),
            .gated_clk   (accept_clk[half])
        );

        always_ff @(posedge accept_clk[half]) begin
            accept_data[32*half +: 32] <= ray_data[32*half +: 32];
        end

        sdu_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (accept_valid),
            .test_enable (scan_en),
            .gated_clk   (hold_clk[half])
        );

        always_ff @(posedge hold_clk[half]) begin
            hold_data[32*half +: 32] <= accept_data[32*half +: 32];
        end
    end

    // grid address
    assign lzc_top = coarse_log2(accept_data[23:0]);
    assign lzc_bot = coarse_log2(accept_data[47:24]);
    assign grid_address = {lzc_top, lzc_bot};

    // grid SRAM, engine read or the memory port
    assign grid_hit = mem_req & mem_sel_grid;
    assign grid_enable = accept_valid | grid_hit;
    assign grid_write_enable = grid_hit & mem_write;
    assign grid_read_enable = accept_valid | (grid_hit & ~mem_write);
    assign grid_sram_address = grid_hit ? mem_index : grid_address;

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_grid_mask
        assign grid_bit_mask[8*byte_index +: 8] = {8{mem_wstrb[byte_index]}};
    end

    sdu_sram_256x32 u_grid_sram (
        .clk          (clk),
        .enable       (grid_enable),
        .write_enable (grid_write_enable),
        .read_enable  (grid_read_enable),
        .address      (grid_sram_address),
        .write_data   (mem_wdata),
        .bit_mask     (grid_bit_mask),
        .read_data    (grid_read_data)
    );

    // capture at the pins, only in the cycle after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_capture_enable <= 1'b0;
        end else begin
            grid_capture_enable <= grid_read_enable;
        end
    end

    sdu_clock_gate u_grid_capture_gate (
        .clk         (clk),
        .enable      (grid_capture_enable),
        .test_enable (scan_en),
        .gated_clk   (grid_capture_clk)
    );

    always_ff @(posedge grid_capture_clk) begin
        grid_capture <= grid_read_data;
    end

    // start register, estimates and ray fields behind gates of their own
    sdu_clock_gate u_start_estimate_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (start_estimate_clk)
    );

    always_ff @(posedge start_estimate_clk) begin
        start_tw <= grid_capture[15:0];
        start_ti <= grid_capture[31:16];
    end

    sdu_clock_gate u_start_ray_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (start_ray_clk)
    );

    always_ff @(posedge start_ray_clk) begin
        start_m_top <= hold_data[23:0];
        start_m_bot <= hold_data[47:24];
        start_channel <= hold_data[56:48];
        start_tag <= hold_data[63:57];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_slot <= '0;
        end else begin
            start_slot <= {SLOTS{pending}} & start_next;
        end
    end

    // memory port read return, two cycles after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_mem_read_stage1 <= 1'b0;
            grid_mem_read_stage2 <= 1'b0;
        end else begin
            grid_mem_read_stage1 <= grid_hit & ~mem_write;
            grid_mem_read_stage2 <= grid_mem_read_stage1;
        end
    end

    assign grid_rvalid = grid_mem_read_stage2;
    assign grid_rdata = {32{grid_mem_read_stage2}} & grid_capture;

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    // Checks
    // The grid read of an accepted ray must be captured before its start load
    assert property (@(posedge clk) disable iff (!rst_n) start_load |-> !accept_valid && !$past(accept_valid))
        else $error("start register loaded before the grid read completed");

    assert property (@(posedge clk) disable iff (!rst_n) !(accept_valid && grid_hit))
        else $error("engine grid read and memory port access in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_LIMIT)
        else $error("credits above the limit");

    assert property (@(posedge clk) disable iff (!rst_n) result_left |-> credits != 3'd0)
        else $error("result left with no credit held");

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(admit_open_next))
        else $error("two admission windows open in one cycle");
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
