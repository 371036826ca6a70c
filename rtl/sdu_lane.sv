// One lane of the forward model. Two ray slots take turns in windows of 16
// cycles, one energy bin a cycle, through the argument multiplies, the
// exponential, the weight and Jacobian multiplies and six accumulators. The
// exponential stays a mantissa through the multiplies, and its integer part
// shifts the six addends right ahead of the accumulators. After
// a slot's window the sums go to the solver, whose update is written into the
// slot's estimate registers 17 cycles after the window's last argument
// multiply. Every step follows from the window counter at an offset of 8
// cycles a lane; the few selects that the lane registers are decodes of that
// counter on the free-running clock.

module sdu_lane #(
    parameter int LANE = 0
) (
    input  logic          clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic          rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic          scan_en,
    input  logic          stepping_b,

    // schedule
    input  logic [4:0]    window,

    // bin coefficients: the lane issues the bin of its next argument
    // multiply a cycle ahead, and the register block returns that bin's
    // coefficients and those of the bin six before it
    output logic [3:0]    coef_bin,
    input  logic [15:0]   coef_operand_w,
    input  logic [15:0]   coef_operand_i,
    input  logic [15:0]   coef_stage5_w,
    input  logic [15:0]   coef_stage5_i,

    // start register
    input  logic [1:0]    start_slot,
    input  logic [15:0]   start_tw,
    input  logic [15:0]   start_ti,
    input  logic [23:0]   start_m_top,
    input  logic [23:0]   start_m_bot,
    input  logic [8:0]    start_channel,
    input  logic [6:0]    start_tag,
    output logic [1:0]    slot_valid,
    output logic [1:0]    slot_final,

    // spectrum banks: a slot's banks are read in its ray's first window
    // only, into the bank pairs' held set of that slot (bank_slot names the
    // slot of each request). The lane issues the weight bin and its slot two
    // cycles ahead, each bank pair registers them, and pair p returns in
    // bits 32p+31:32p that bin's half word of the slot's held set when it
    // holds the bin, else zero.
    output logic [7:0]    bank_read,
    output logic [8:0]    bank_channel,
    output logic          bank_slot,
    output logic [3:0]    weight_index,
    output logic          weight_slot,
    input  logic [127:0]  weight_word,

    // hand-off to the solver
    output logic          handoff_valid,
    output logic          handoff_slot,
    output logic [36:0]   handoff_sum_top,
    output logic [36:0]   handoff_sum_bot,
    output logic [36:0]   handoff_jac_top_w,
    output logic [36:0]   handoff_jac_top_i,
    output logic [36:0]   handoff_jac_bot_w,
    output logic [36:0]   handoff_jac_bot_i,
    output logic [23:0]   handoff_m_top,
    output logic [23:0]   handoff_m_bot,
    output logic [15:0]   estimate_tw,
    output logic [15:0]   estimate_ti,

    // update from the solver
    input  logic          upd_valid,
    input  logic          upd_lane,
    input  logic          upd_slot,
    input  logic [15:0]   upd_tw,
    input  logic [15:0]   upd_ti,
    input  logic          upd_water_clamped,
    input  logic          upd_iodine_clamped,
    input  logic          upd_range,

    // result to the output stage
    output logic          result_valid,
    output logic [47:0]   result_data,
    (* keep *)
    output logic          result_ill_raw
);

    localparam logic [4:0] LANE_OFFSET = 5'(8 * LANE);
    localparam logic       LANE_ID = 1'(LANE);

    // schedule
    logic [4:0]        phase;
    logic [3:0]        phase_bin;
    logic [4:0]        phase_next;
    logic [4:0]        weight_phase_next;
    logic [3:0]        bin_ahead;
    logic              active_slot;
    logic [3:0]        stage7_bin;
    logic [1:0]        window_start;

    // slots
    (* keep *)
    logic [1:0]        slot_update_enable;
    logic [1:0]        slot_ill_set;
    logic [1:0]        slot_estimate_enable;
    logic [1:0]        slot_write_enable;
    logic [1:0][15:0]  slot_tw;
    logic [1:0][15:0]  slot_ti;
    logic [1:0][23:0]  slot_m_top;
    logic [1:0][23:0]  slot_m_bot;
    logic [1:0][8:0]   slot_channel;
    logic [1:0][6:0]   slot_tag;
    logic [1:0]        slot_ill;
    logic [1:0]        slot_water_clamped;
    logic [1:0]        slot_iodine_clamped;
    logic [1:0]        slot_first;

    // lane clock
    logic              lane_enable;
    logic              lane_clk;

    // stage 0
    logic              operand_first_bin;
    logic [15:0]       mu_w_operand;
    logic [15:0]       mu_i_operand;
    logic              first_bin;
    logic [15:0]       operand_tw;
    logic [15:0]       operand_ti;
    logic [31:0]       argument_w_product;
    logic [31:0]       argument_i_product;
    logic [22:0]       product_w_s0;
    logic [22:0]       product_i_s0;

    // stages 1 to 4
    logic [17:0]       mantissa_s4;
    logic [5:0]        shift_s4;

    // weights, stage 5
    logic [31:0]       weight_select;
    logic [31:0]       weight_pair;
    logic [32:0]       weighted_top_s5;
    logic [32:0]       weighted_bot_s5;
    logic [5:0]        shift_s5;
    logic [15:0]       mu_w_s5;
    logic [15:0]       mu_i_s5;

    // stage 6
    logic [34:0]       jac_top_w_product;
    logic [34:0]       jac_top_i_product;
    logic [34:0]       jac_bot_w_product;
    logic [34:0]       jac_bot_i_product;
    logic [31:0]       weighted_top_s6;
    logic [31:0]       weighted_bot_s6;
    logic [31:0]       jac_top_w_s6;
    logic [31:0]       jac_top_i_s6;
    logic [31:0]       jac_bot_w_s6;
    logic [31:0]       jac_bot_i_s6;
    logic [5:0]        shift_s6;

    // stage 7
    logic              accumulate_first;
    logic [31:0]       weighted_top_addend;
    logic [31:0]       weighted_bot_addend;
    logic [31:0]       jac_top_w_addend;
    logic [31:0]       jac_top_i_addend;
    logic [31:0]       jac_bot_w_addend;
    logic [31:0]       jac_bot_i_addend;
    logic [36:0]       sum_top;
    logic [36:0]       sum_bot;
    logic [36:0]       sum_jac_top_w;
    logic [36:0]       sum_jac_top_i;
    logic [36:0]       sum_jac_bot_w;
    logic [36:0]       sum_jac_bot_i;

    // result
    logic              result_ill;

    // Lane phase: cycle 16s + k is stage 0 of slot s, bin k
    assign phase = window - LANE_OFFSET;
    assign phase_bin = phase[3:0];
    assign phase_next = phase + 5'd1;
    assign weight_phase_next = phase_next - 5'd3;
    assign bin_ahead = phase_bin + 4'd2;
    assign stage7_bin = phase_bin - 4'd7;

    // Coefficient bin, a cycle ahead of the operand registers: in the cycle
    // of phase p it holds bin p + 1, which the operand registers load at
    // the cycle's end, and the stage 5 registers take bin p - 5. The
    // window counter holds 0 during reset, so the reset value is the bin
    // of the first cycle after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_bin <= 4'(5'd1 - LANE_OFFSET);
        end else begin
            coef_bin <= bin_ahead;
        end
    end

    // Weight bin and its slot, two cycles ahead of the weight register: in
    // the cycle of phase p they hold bin p - 3 and the slot whose window
    // phase p - 3 lies in; each bank pair registers them at the cycle's end
    // and returns that bin's half word in the next cycle, whose end the
    // weight register loads it at. The reset values are those of the first
    // cycle after reset, as for coef_bin.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_index <= 4'(5'd0 - LANE_OFFSET - 5'd3);
            weight_slot <= 1'((5'd0 - LANE_OFFSET - 5'd3) >> 4);
        end else begin
            weight_index <= weight_phase_next[3:0];
            weight_slot <= weight_phase_next[4];
        end
    end

    // Slot update enables. Each is one gate and is kept through synthesis:
    // stepping B gates it with upd_range to hold the estimates.
    assign slot_update_enable[0] = upd_valid & (upd_lane == LANE_ID) & ~upd_slot;
    assign slot_update_enable[1] = upd_valid & (upd_lane == LANE_ID) & upd_slot;

    // The ill flag sets on every update strobe with the range flag, also
    // where stepping B holds the estimates
    assign slot_ill_set[0] = upd_valid & (upd_lane == LANE_ID) & ~upd_slot & upd_range;
    assign slot_ill_set[1] = upd_valid & (upd_lane == LANE_ID) & upd_slot & upd_range;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic        slot_clk;
        logic [15:0] tw;
        logic [15:0] ti;
        logic [23:0] m_top;
        logic [23:0] m_bot;
        logic [8:0]  channel;
        logic [6:0]  tag;
        logic        water_clamped;
        logic        iodine_clamped;
        logic        valid;
        logic [1:0]  count;
        logic        ill;

        assign window_start[slot] = phase == {1'(slot), 4'd0};

        assign slot_estimate_enable[slot] = slot_update_enable[slot];

        // start load joins after the update enable
        assign slot_write_enable[slot] = slot_estimate_enable[slot] | start_slot[slot];

        sdu_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_write_enable[slot]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        // estimates, clamp flags and ray fields
        always_ff @(posedge slot_clk) begin
            if (start_slot[slot]) begin
                tw <= start_tw;
                ti <= start_ti;
                water_clamped <= 1'b0;
                iodine_clamped <= 1'b0;
                m_top <= start_m_top;
                m_bot <= start_m_bot;
                channel <= start_channel;
                tag <= start_tag;
            end else begin
                tw <= upd_tw;
                ti <= upd_ti;
                water_clamped <= upd_water_clamped;
                iodine_clamped <= upd_iodine_clamped;
            end
        end

        // Occupancy and windows started: a ray's result is read at the start
        // of the window after its third
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 1'b0;
                count <= 2'd0;
            end else if (start_slot[slot]) begin
                valid <= 1'b1;
                count <= 2'd1;
            end else if (window_start[slot] & valid & (count == 2'd3)) begin
                valid <= 1'b0;
            end else if (window_start[slot] & valid) begin
                count <= count + 2'd1;
            end
        end

        // ill-conditioned flag, outside the update enable
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ill <= 1'b0;
            end else if (start_slot[slot]) begin
                ill <= 1'b0;
            end else if (slot_ill_set[slot]) begin
                ill <= 1'b1;
            end
        end

        assign slot_tw[slot] = tw;
        assign slot_ti[slot] = ti;
        assign slot_m_top[slot] = m_top;
        assign slot_m_bot[slot] = m_bot;
        assign slot_channel[slot] = channel;
        assign slot_tag[slot] = tag;
        assign slot_ill[slot] = ill;
        assign slot_water_clamped[slot] = water_clamped;
        assign slot_iodine_clamped[slot] = iodine_clamped;
        assign slot_valid[slot] = valid;
        assign slot_final[slot] = valid & (count == 2'd3);
        assign slot_first[slot] = valid & (count == 2'd1);
    end

    // Lane clock, stopped while both slots are empty and none starts
    assign lane_enable = |slot_valid | |start_slot;

    sdu_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Selects registered a cycle ahead on the free-running clock, so that
    // they are right in the first cycle after the lane wakes. The active slot
    // is the one in its window; the other slot hands off and is updated.
    always_ff @(posedge clk) begin
        active_slot <= phase_next[4];
        operand_first_bin <= phase_next[3:0] == 4'd0;
        mu_w_operand <= coef_operand_w;
        mu_i_operand <= coef_operand_i;
    end

    // Stage 0: argument multiplies. Bin 0 of a new ray takes the start
    // register, since the slot still holds the previous result in that cycle.
    assign first_bin = operand_first_bin & start_slot[active_slot];
    assign operand_tw = first_bin ? start_tw : slot_tw[active_slot];
    assign operand_ti = first_bin ? start_ti : slot_ti[active_slot];
    assign argument_w_product = 32'(mu_w_operand) * 32'(operand_tw);
    assign argument_i_product = 32'(mu_i_operand) * 32'(operand_ti);

    always_ff @(posedge lane_clk) begin
        product_w_s0 <= 23'(argument_w_product >> 9);
        product_i_s0 <= 23'(argument_i_product >> 9);
    end

    // Stages 1 to 4: exponential
    sdu_exp2 u_exp2 (
        .clk       (lane_clk),
        .product_w (product_w_s0),
        .product_i (product_i_s0),
        .mantissa  (mantissa_s4),
        .shift     (shift_s4)
    );

    // Weight register: the pair {wb, wt} of the bin whose stage 5 is next,
    // bin p - 4 in the cycle of phase p.
    // Bank j's capture register holds bins 2j and 2j+1 from cycle 16s + 2j + 4
    // on, and the register takes the two halves in that cycle and the next.
    // Each bank pair selects the half word of weight_index, and only the
    // pair that holds the bin returns a word that is not zero.
    always_comb begin
        weight_select = 32'd0;
        for (int pair = 0; pair < 4; pair++) begin
            weight_select = weight_select | weight_word[32*pair +: 32];
        end
    end

    always_ff @(posedge lane_clk) begin
        weight_pair <= weight_select;
    end

    // Stage 5: weight multiplies, U0.16 times the U1.17 mantissa
    always_ff @(posedge lane_clk) begin
        weighted_top_s5 <= 33'(weight_pair[15:0]) * 33'(mantissa_s4);
        weighted_bot_s5 <= 33'(weight_pair[31:16]) * 33'(mantissa_s4);
        shift_s5 <= shift_s4;
        mu_w_s5 <= coef_stage5_w;
        mu_i_s5 <= coef_stage5_i;
    end

    // Stage 6: Jacobian multiplies on the top 19 bits of the weighted
    // products. Both kinds of term leave at the sums' scale of 2^-32.
    sdu_jacobian u_jacobian (
        .weighted_top (weighted_top_s5[32:14]),
        .weighted_bot (weighted_bot_s5[32:14]),
        .mu_w         (mu_w_s5),
        .mu_i         (mu_i_s5),
        .top_w        (jac_top_w_product),
        .top_i        (jac_top_i_product),
        .bot_w        (jac_bot_w_product),
        .bot_i        (jac_bot_i_product)
    );

    always_ff @(posedge lane_clk) begin
        weighted_top_s6 <= weighted_top_s5[32:1];
        weighted_bot_s6 <= weighted_bot_s5[32:1];
        jac_top_w_s6 <= jac_top_w_product[34:3];
        jac_top_i_s6 <= jac_top_i_product[34:3];
        jac_bot_w_s6 <= jac_bot_w_product[34:3];
        jac_bot_i_s6 <= jac_bot_i_product[34:3];
        shift_s6 <= shift_s5;
    end

    // Stage 7: the exponential's integer part shifts every addend
    assign weighted_top_addend = weighted_top_s6 >> shift_s6;
    assign weighted_bot_addend = weighted_bot_s6 >> shift_s6;
    assign jac_top_w_addend = jac_top_w_s6 >> shift_s6;
    assign jac_top_i_addend = jac_top_i_s6 >> shift_s6;
    assign jac_bot_w_addend = jac_bot_w_s6 >> shift_s6;
    assign jac_bot_i_addend = jac_bot_i_s6 >> shift_s6;

    // Stage 7: accumulators, loaded by bin 0 of each window
    assign accumulate_first = stage7_bin == 4'd0;

    always_ff @(posedge lane_clk) begin
        if (accumulate_first) begin
            sum_top <= 37'(weighted_top_addend);
            sum_bot <= 37'(weighted_bot_addend);
            sum_jac_top_w <= 37'(jac_top_w_addend);
            sum_jac_top_i <= 37'(jac_top_i_addend);
            sum_jac_bot_w <= 37'(jac_bot_w_addend);
            sum_jac_bot_i <= 37'(jac_bot_i_addend);
        end else begin
            sum_top <= sum_top + 37'(weighted_top_addend);
            sum_bot <= sum_bot + 37'(weighted_bot_addend);
            sum_jac_top_w <= sum_jac_top_w + 37'(jac_top_w_addend);
            sum_jac_top_i <= sum_jac_top_i + 37'(jac_top_i_addend);
            sum_jac_bot_w <= sum_jac_bot_w + 37'(jac_bot_w_addend);
            sum_jac_bot_i <= sum_jac_bot_i + 37'(jac_bot_i_addend);
        end
    end

    // Hand-off: slot s's sums are complete in cycle 16s + 23
    assign handoff_slot = ~active_slot;
    assign handoff_valid = (phase_bin == 4'd7) & slot_valid[handoff_slot];
    assign handoff_sum_top = sum_top;
    assign handoff_sum_bot = sum_bot;
    assign handoff_jac_top_w = sum_jac_top_w;
    assign handoff_jac_top_i = sum_jac_top_i;
    assign handoff_jac_bot_w = sum_jac_bot_w;
    assign handoff_jac_bot_i = sum_jac_bot_i;
    assign handoff_m_top = slot_m_top[handoff_slot];
    assign handoff_m_bot = slot_m_bot[handoff_slot];

    // Estimates of the slot that the solver updates in cycle 16s + 31
    assign estimate_tw = slot_tw[~active_slot];
    assign estimate_ti = slot_ti[~active_slot];

    // Bank requests: bank j for slot s in cycle 16s + 2j + 2 of the ray's
    // first window only; the pairs hold the slot's 512 weight bits for its
    // second and third windows, since the channel is the ray's and the
    // memory port is refused while the engine is enabled or busy. Bank 7's
    // request falls in the first cycle of the other slot's window and still
    // names slot s.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read <= 8'd0;
            bank_channel <= 9'd0;
            bank_slot <= 1'b0;
        end else begin
            bank_read <= {8{phase[0] & slot_first[active_slot]}} & (8'd1 << phase[3:1]);
            bank_channel <= slot_channel[active_slot];
            bank_slot <= active_slot;
        end
    end

    // Result of slot s, read in cycle 16s after its third window
    assign result_valid = (phase_bin == 4'd0) & slot_final[active_slot];
    assign result_ill_raw = slot_ill[active_slot];

    sdu_ill_gate u_ill_gate (
        .ill_raw    (result_ill_raw),
        .stepping_b (stepping_b),
        .ill_flag   (result_ill)
    );

    assign result_data = {
        slot_tag[active_slot],
        6'd0,
        slot_iodine_clamped[active_slot],
        slot_water_clamped[active_slot],
        result_ill,
        slot_ti[active_slot],
        slot_tw[active_slot]
    };

`ifndef SYNTHESIS
    // Checks
    logic [1:0] update_strobe;

    assign update_strobe[0] = upd_valid && (upd_lane == LANE_ID) && !upd_slot;
    assign update_strobe[1] = upd_valid && (upd_lane == LANE_ID) && upd_slot;

    int unsigned check_cycle;

    always_ff @(posedge clk) begin
        check_cycle <= check_cycle + 1;
    end

    // The bins issued ahead: coefficient bin p + 1 and weight bin p - 3 in
    // the cycle of phase p, from the first cycle after reset on
    assert property (@(posedge clk) disable iff (!rst_n) coef_bin == phase_next[3:0])
        else $error("lane %0d coefficient bin %0d in phase %0d", LANE, $sampled(coef_bin), $sampled(phase));

    assert property (@(posedge clk) disable iff (!rst_n) weight_index == phase_bin - 4'd3)
        else $error("lane %0d weight bin %0d in phase %0d", LANE, $sampled(weight_index), $sampled(phase));

    assert property (@(posedge clk) disable iff (!rst_n) weight_slot == 1'((phase - 5'd3) >> 4))
        else $error("lane %0d weight slot %0d in phase %0d", LANE, $sampled(weight_slot), $sampled(phase));

    // A request names the slot whose window issued it: bank j's request in
    // the cycle of phase 16s + 2j + 2 belongs to slot s
    assert property (@(posedge clk) disable iff (!rst_n)
                     (bank_read != 8'd0) |-> bank_slot == 1'((phase - 5'd2 - {$clog2(bank_read), 1'b0}) >> 4))
        else $error("lane %0d bank request of slot %0d in phase %0d", LANE, $sampled(bank_slot), $sampled(phase));

    for (genvar slot = 0; slot < 2; slot++) begin : g_check
        // Window phase: a slot starts only at the first cycle of its window
        assert property (@(posedge clk) disable iff (!rst_n) start_slot[slot] |-> (phase == {1'(slot), 4'd0}))
            else $error("lane %0d slot %0d started off its window", LANE, slot);

        // Loop of 17 cycles, measured: stage 0 of bin 15, the update 16
        // cycles later, stage 0 of the next iteration's bin 0 one cycle after
        int unsigned bin15_cycle;
        int unsigned update_cycle;

        always_ff @(posedge clk) begin
            if (rst_n) begin
                if ((phase == {1'(slot), 4'd15}) && slot_valid[slot]) begin
                    bin15_cycle <= check_cycle;
                end
                if (update_strobe[slot]) begin
                    update_cycle <= check_cycle;
                    assert (check_cycle - bin15_cycle == 16)
                        else $error("lane %0d slot %0d update %0d cycles after bin 15", LANE, slot, check_cycle - bin15_cycle);
                end
                if (window_start[slot] && slot_valid[slot] && !slot_final[slot]) begin
                    assert ((check_cycle - bin15_cycle == 17) && (check_cycle - update_cycle == 1))
                        else $error("lane %0d slot %0d loop of %0d cycles", LANE, slot, check_cycle - bin15_cycle);
                end
            end
        end
    end

    // An update reaches only a slot that holds a ray, in the cycle before its window
    assert property (@(posedge clk) disable iff (!rst_n)
                     upd_valid && (upd_lane == LANE_ID) |-> (phase == {~upd_slot, 4'd15}) && slot_valid[upd_slot])
        else $error("lane %0d update out of schedule", LANE);
`endif

endmodule
