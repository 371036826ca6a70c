// Formal harness of the solver for stage 16's saturation term at a scale
// amount of 0. That term decides overflow alone only for a step product of
// -1, which a reciprocal of 2 or more rules out. The job cuts the values that
// leave stage 13 free (the reciprocal, both steps, the determinant's sign and
// the step exponent), so that they take any value in every cycle and only
// RCP_LEAST bounds the reciprocal, and asserts that stage 16 decides overflow
// as it would without the term.

module stage16_proof #(
    parameter int          NUM_LANES = 1,
    parameter logic [17:0] RCP_LEAST = 18'd94548
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [NUM_LANES-1:0]     handoff_valid,
    input  logic [NUM_LANES-1:0]     handoff_slot,
    input  logic [37*NUM_LANES-1:0]  handoff_sum_top,
    input  logic [37*NUM_LANES-1:0]  handoff_sum_bot,
    input  logic [37*NUM_LANES-1:0]  handoff_jac_top_w,
    input  logic [37*NUM_LANES-1:0]  handoff_jac_top_i,
    input  logic [37*NUM_LANES-1:0]  handoff_jac_bot_w,
    input  logic [37*NUM_LANES-1:0]  handoff_jac_bot_i,
    input  logic [24*NUM_LANES-1:0]  handoff_m_top,
    input  logic [24*NUM_LANES-1:0]  handoff_m_bot,
    input  logic [16*NUM_LANES-1:0]  estimate_tw,
    input  logic [16*NUM_LANES-1:0]  estimate_ti,
    input  logic [15:0]              water_max,
    input  logic [15:0]              iodine_max
);

    logic        upd_valid;
    logic        upd_lane;
    logic        upd_slot;
    logic [15:0] upd_tw;
    logic [15:0] upd_ti;
    logic        upd_water_clamped;
    logic        upd_iodine_clamped;
    logic        upd_range;

    // functional mode: scan_en low
    sdu_solver #(
        .NUM_LANES (NUM_LANES)
    ) u_solver (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .handoff_valid      (handoff_valid),
        .handoff_slot       (handoff_slot),
        .handoff_sum_top    (handoff_sum_top),
        .handoff_sum_bot    (handoff_sum_bot),
        .handoff_jac_top_w  (handoff_jac_top_w),
        .handoff_jac_top_i  (handoff_jac_top_i),
        .handoff_jac_bot_w  (handoff_jac_bot_w),
        .handoff_jac_bot_i  (handoff_jac_bot_i),
        .handoff_m_top      (handoff_m_top),
        .handoff_m_bot      (handoff_m_bot),
        .estimate_tw        (estimate_tw),
        .estimate_ti        (estimate_ti),
        .water_max          (water_max),
        .iodine_max         (iodine_max),
        .upd_valid          (upd_valid),
        .upd_lane           (upd_lane),
        .upd_slot           (upd_slot),
        .upd_tw             (upd_tw),
        .upd_ti             (upd_ti),
        .upd_water_clamped  (upd_water_clamped),
        .upd_iodine_clamped (upd_iodine_clamped),
        .upd_range          (upd_range)
    );

    // The proof takes one step per clk_core cycle, and every register
    // takes its next value at the end of the step. The job turns the
    // registers behind a clock gate into registers with an enable, the
    // output of the gate's latch. That latch is open while clk is low, so
    // clk is held low here: the enable is then the gate's input of the
    // same cycle, as at the rising edge in the circuit.
    always_comb begin
        assume (!clk);
    end

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Hand-offs: one lane at a time, and at most one solve every 8 cycles,
    // so none while stages 8 to 14 hold one
    always_comb begin
        assume ((handoff_valid & (handoff_valid - 1'b1)) == '0);
        if (|handoff_valid) begin
            assume (!(|u_solver.stage_valid));
        end
    end

    // the reciprocal as it enters the operand registers
    always_comb begin
        if (u_solver.load_step) begin
            assume (u_solver.rcp >= RCP_LEAST);
        end
    end

    // Stage 16's overflow decisions without the term for a scale amount of 0
    logic mask_overflow_w;
    logic mask_overflow_i;

    assign mask_overflow_w = |(u_solver.overflow_mask
                               & (u_solver.product_w_s15[34:0] ^ {35{u_solver.product_w_s15[35]}}));
    assign mask_overflow_i = |(u_solver.overflow_mask
                               & (u_solver.product_i_s15[34:0] ^ {35{u_solver.product_i_s15[35]}}));

    // With a solve in stage 16 the term never changes the decision
    always_comb begin
        if (upd_valid) begin
            water_term: assert (u_solver.overflow_w == mask_overflow_w);
            iodine_term: assert (u_solver.overflow_i == mask_overflow_i);
        end
    end

    // A negative step product at a scale amount of 0, where the term is read
    always_comb begin
        shift_zero_negative_w: cover (upd_valid && u_solver.scale_shift_s15 == 6'd0 && u_solver.product_w_s15[35]);
        shift_zero_negative_i: cover (upd_valid && u_solver.scale_shift_s15 == 6'd0 && u_solver.product_i_s15[35]);
    end

endmodule
