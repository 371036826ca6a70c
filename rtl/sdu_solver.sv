// Gauss-Newton step for one slot of one lane, loop stages 8 to 16: the
// residuals and a common scale of the Jacobian, the determinant and the
// adjugate applied to the residuals, the determinant's reciprocal from a
// table with interpolation (ln 2 of the Jacobian folded in), and the two step
// multiplies. The last stage scales the steps back by the sum of all shifts,
// subtracts them from the slot's estimates and clamps them. Each stage's
// registers are clocked only when it holds a solve.
//
// Solves enter at most every 8 cycles (one a window and lane, lanes 8 cycles
// apart), so two multipliers serve all eight products: the determinant's in
// stage 9, the water numerator's in stage 10, the iodine numerator's in
// stage 11 and the steps in stage 15. These stages lie 1, 2, 3 and 7 cycles
// after entry and never meet a later solve's. The multipliers take their
// operands from registers of their own, loaded at the end of the stage before
// each multiply (stages 8, 9, 10 and 14), so that no operand select lies in
// front of the multipliers. Stage 8's registers hold until stage 10 has
// loaded the iodine numerator's operands from them.

module sdu_solver #(
    parameter int NUM_LANES = 1
) (
    input  logic                     clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                     rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                     scan_en,

    // hand-off from the lanes, lane l in field l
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

    // clamp limits
    input  logic [15:0]              water_max,
    input  logic [15:0]              iodine_max,

    // update to the lanes
    output logic                     upd_valid,
    output logic                     upd_lane,
    output logic                     upd_slot,
    output logic [15:0]              upd_tw,
    output logic [15:0]              upd_ti,
    output logic                     upd_water_clamped,
    output logic                     upd_iodine_clamped,
    output logic                     upd_range
);

    // Step scale: 25 - JAC_SHIFT - RCP_FRAC - 35 of the model
    localparam logic signed [7:0] STEP_EXPONENT = -8'sd43;

    // Stage 16 takes the 36-bit step product times 2^exponent, floored and
    // saturated to 18 bits signed. Above an exponent of 17 every product but
    // 0 saturates, and below -35 every product gives 0 or -1, so stage 15
    // clamps the exponent to [-36, 18]. Stage 16 appends 18 zeros to the
    // product and shifts it right by 18 less the clamped exponent, so that
    // one right shifter serves both signs of the exponent.
    localparam logic signed [7:0] SCALE_EXPONENT_MIN = -8'sd36;
    localparam logic signed [7:0] SCALE_EXPONENT_MAX = 8'sd18;

    // stage valids and clocks
    logic [15:8]              stage_enable;
    logic [15:8]              stage_clk;
    logic [14:8]              stage_valid;

    // stage 8
    logic [36:0]              sum_top_in;
    logic [36:0]              sum_bot_in;
    logic [36:0]              jac_top_w_in;
    logic [36:0]              jac_top_i_in;
    logic [36:0]              jac_bot_w_in;
    logic [36:0]              jac_bot_i_in;
    logic [23:0]              m_top_in;
    logic [23:0]              m_bot_in;
    logic                     lane_in;
    logic                     slot_in;
    logic signed [37:0]       res_top;
    logic signed [37:0]       res_bot;
    logic [36:0]              res_magnitude;
    logic [5:0]               res_length;
    logic [4:0]               res_shift;
    logic [36:0]              jac_any;
    logic [5:0]               jac_zeros;
    logic signed [5:0]        jac_shift;
    logic [17:0]              n00;
    logic [17:0]              n01;
    logic [17:0]              n10;
    logic [17:0]              n11;
    logic [17:0]              n00_s8;
    logic [17:0]              n01_s8;
    logic [17:0]              n10_s8;
    logic [17:0]              n11_s8;
    logic signed [20:0]       res_top_s8;
    logic signed [20:0]       res_bot_s8;
    logic [4:0]               res_shift_s8;
    logic signed [5:0]        jac_shift_s8;
    logic                     slot_s8;

    // shared multipliers
    logic                     load_det;
    logic                     load_num_w;
    logic                     load_num_i;
    logic                     load_step;
    logic                     operand_enable;
    logic                     operand_clk;
    logic signed [17:0]       r_top;
    logic signed [17:0]       r_bot;
    logic signed [18:0]       operand_a_left;
    logic signed [18:0]       operand_a_right;
    logic signed [18:0]       operand_b_left;
    logic signed [18:0]       operand_b_right;
    logic signed [18:0]       multiplier_a_left;
    logic signed [18:0]       multiplier_a_right;
    logic signed [18:0]       multiplier_b_left;
    logic signed [18:0]       multiplier_b_right;
    logic signed [37:0]       multiplier_a_product;
    logic signed [37:0]       multiplier_b_product;

    // stage 9
    logic [35:0]              det_a_s9;
    logic [35:0]              det_b_s9;
    logic [4:0]               res_shift_s9;
    logic signed [5:0]        jac_shift_s9;
    logic                     slot_s9;

    // stage 10
    logic signed [36:0]       det_s10;
    logic signed [35:0]       num_w_a_s10;
    logic signed [35:0]       num_w_b_s10;
    logic [4:0]               res_shift_s10;
    logic signed [5:0]        jac_shift_s10;
    logic                     slot_s10;

    // stage 11
    logic                     det_negative;
    logic [35:0]              det_magnitude;
    logic [5:0]               det_zeros;
    logic                     det_out_of_range;
    logic [15:0]              det_normalized;
    logic                     negative_s11;
    logic [4:0]               rcp_index_s11;
    logic [10:0]              rcp_low_s11;
    logic [4:0]               det_shift_s11;
    logic                     range_s11;
    logic signed [36:0]       num_w_s11;
    logic signed [35:0]       num_i_a_s11;
    logic signed [35:0]       num_i_b_s11;
    logic [4:0]               res_shift_s11;
    logic signed [5:0]        jac_shift_s11;
    logic                     slot_s11;

    // stage 12
    logic [17:0]              table_value;
    logic [12:0]              table_slope;
    logic [17:0]              rcp_value_s12;
    logic [12:0]              rcp_slope_s12;
    logic [10:0]              rcp_low_s12;
    logic                     negative_s12;
    logic [4:0]               det_shift_s12;
    logic signed [36:0]       num_w_s12;
    logic signed [36:0]       num_i_s12;
    logic [4:0]               res_shift_s12;
    logic signed [5:0]        jac_shift_s12;
    logic                     range_s12;
    logic                     slot_s12;

    // stage 13
    logic [23:0]              rcp_slope_product;
    logic [35:0]              num_magnitude;
    logic [5:0]               num_length;
    logic [4:0]               num_shift;
    logic [17:0]              rcp_value_s13;
    logic [12:0]              rcp_correction_s13;
    logic                     negative_s13;
    logic signed [17:0]       step_w_s13;
    logic signed [17:0]       step_i_s13;
    logic signed [7:0]        exponent_s13;
    logic                     range_s13;
    logic                     slot_s13;

    // stage 14
    logic [17:0]              rcp;
    logic signed [18:0]       step_w;
    logic signed [18:0]       step_i;
    logic signed [7:0]        exponent_s14;
    logic                     range_s14;
    logic                     slot_s14;

    // stage 15
    logic signed [7:0]        scale_exponent;
    logic signed [35:0]       product_w_s15;
    logic signed [35:0]       product_i_s15;
    logic [5:0]               scale_shift_s15;

    // stage 16
    logic [34:0]              overflow_mask;
    logic                     overflow_w;
    logic                     overflow_i;
    logic signed [17:0]       scaled_w;
    logic signed [17:0]       scaled_i;
    logic signed [17:0]       delta_w;
    logic signed [17:0]       delta_i;
    logic [15:0]              current_tw;
    logic [15:0]              current_ti;
    logic signed [18:0]       difference_w;
    logic signed [18:0]       difference_i;

    // Leading zeros of a 37-bit value, 37 for 0
    function automatic logic [5:0] leading_zeros(input logic [36:0] value);
        leading_zeros = 6'd37;
        for (int index = 0; index < 37; index++) begin
            if (value[index]) begin
                leading_zeros = 6'(36 - index);
            end
        end
    endfunction

    // Bits of an unsigned value, 0 for 0
    function automatic logic [5:0] bit_length(input logic [36:0] value);
        bit_length = 6'd0;
        for (int index = 0; index < 37; index++) begin
            if (value[index]) begin
                bit_length = 6'(index + 1);
            end
        end
    endfunction

    // Stage valids on the free-running clock, stage clocks gated by them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            upd_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[13:8], |handoff_valid};
            upd_valid <= stage_valid[14];
        end
    end

    // lane numbers, with the valids
    if (NUM_LANES > 1) begin : g_lane_number
        logic [14:8] stage_lane;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_lane <= '0;
                upd_lane <= 1'b0;
            end else begin
                stage_lane <= {stage_lane[13:8], lane_in};
                upd_lane <= stage_lane[14];
            end
        end
    end else begin : g_one_lane
        assign upd_lane = 1'b0;
    end

    assign stage_enable = {stage_valid, |handoff_valid};

    for (genvar stage = 8; stage < 16; stage++) begin : g_stage_gate
        sdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    // The multipliers' operand registers load at the end of the stage before
    // each multiply: the determinant's operands in stage 8, the water
    // numerator's in stage 9, the iodine numerator's in stage 10 and the
    // steps' in stage 14
    assign load_det = |handoff_valid;
    assign load_num_w = stage_valid[8];
    assign load_num_i = stage_valid[9];
    assign load_step = stage_valid[13];
    assign operand_enable = load_det | load_num_w | load_num_i | load_step;

    sdu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    // Stage 8: lane select. The stage registers load only with a valid
    // hand-off, so the lane number alone selects.
    assign lane_in = (NUM_LANES > 1) ? handoff_valid[NUM_LANES-1] : 1'b0;

    always_comb begin
        sum_top_in = 37'd0;
        sum_bot_in = 37'd0;
        jac_top_w_in = 37'd0;
        jac_top_i_in = 37'd0;
        jac_bot_w_in = 37'd0;
        jac_bot_i_in = 37'd0;
        m_top_in = 24'd0;
        m_bot_in = 24'd0;
        slot_in = 1'b0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (lane_in == 1'(lane)) begin
                sum_top_in = handoff_sum_top[37*lane +: 37];
                sum_bot_in = handoff_sum_bot[37*lane +: 37];
                jac_top_w_in = handoff_jac_top_w[37*lane +: 37];
                jac_top_i_in = handoff_jac_top_i[37*lane +: 37];
                jac_bot_w_in = handoff_jac_bot_w[37*lane +: 37];
                jac_bot_i_in = handoff_jac_bot_i[37*lane +: 37];
                m_top_in = handoff_m_top[24*lane +: 24];
                m_bot_in = handoff_m_bot[24*lane +: 24];
                slot_in = handoff_slot[lane];
            end
        end
    end

    // Stage 8: residuals at the sums' scale of 2^-32, normalized together to
    // 18 bits signed by res_shift; stage 8 shifts by its multiple of 4 and
    // stages 9 and 10 by the rest
    assign res_top = $signed(38'({m_top_in, 8'd0}) - 38'(sum_top_in));
    assign res_bot = $signed(38'({m_bot_in, 8'd0}) - 38'(sum_bot_in));
    assign res_magnitude = 37'(res_top ^ {38{res_top[37]}}) | 37'(res_bot ^ {38{res_bot[37]}});
    assign res_length = bit_length(res_magnitude);
    assign res_shift = (res_length > 6'd17) ? 5'(res_length - 6'd17) : 5'd0;

    // Stage 8: Jacobian normalized together, leading one to bit 17
    assign jac_any = jac_top_w_in | jac_top_i_in | jac_bot_w_in | jac_bot_i_in;
    assign jac_zeros = leading_zeros(jac_any);
    assign jac_shift = (jac_zeros == 6'd37) ? 6'sd0 : $signed(6'd19 - jac_zeros);

    // Stage 8: each sum shifted left by the common leading zeros, which
    // keeps it within 37 bits, and its bits 36 to 19 taken
    assign n00 = 18'((jac_top_w_in << jac_zeros) >> 19);
    assign n01 = 18'((jac_top_i_in << jac_zeros) >> 19);
    assign n10 = 18'((jac_bot_w_in << jac_zeros) >> 19);
    assign n11 = 18'((jac_bot_i_in << jac_zeros) >> 19);

    always_ff @(posedge stage_clk[8]) begin
        n00_s8 <= n00;
        n01_s8 <= n01;
        n10_s8 <= n10;
        n11_s8 <= n11;
        res_top_s8 <= 21'(res_top >>> {res_shift[4:2], 2'b00});
        res_bot_s8 <= 21'(res_bot >>> {res_shift[4:2], 2'b00});
        res_shift_s8 <= res_shift;
        jac_shift_s8 <= jac_shift;
        slot_s8 <= slot_in;
    end

    // Stages 9 and 10: the residuals as the numerators' operands, r_top and
    // r_bot of the specification. Stage 8 has shifted them right by res_shift
    // less its two low bits, and the remaining shift by 0 to 3 follows here.
    assign r_top = 18'(res_top_s8 >>> res_shift_s8[1:0]);
    assign r_bot = 18'(res_bot_s8 >>> res_shift_s8[1:0]);

    // Shared multipliers: next operands, all as 19-bit signed values, chosen
    // by the stage that loads them (at most one a cycle): the determinant's
    // from stage 8's normalized Jacobian, the numerators' from stage 8's
    // registers, the steps' from stage 14's reciprocal and signed steps
    assign operand_a_left = ({19{load_det}} & {1'b0, n00})
                          | ({19{load_num_w}} & {1'b0, n11_s8})
                          | ({19{load_num_i}} & {1'b0, n00_s8})
                          | ({19{load_step}} & step_w);
    assign operand_a_right = ({19{load_det}} & {1'b0, n11})
                           | ({19{load_num_w}} & 19'(r_top))
                           | ({19{load_num_i}} & 19'(r_bot))
                           | ({19{load_step}} & {1'b0, rcp});
    assign operand_b_left = ({19{load_det}} & {1'b0, n01})
                          | ({19{load_num_w}} & {1'b0, n01_s8})
                          | ({19{load_num_i}} & {1'b0, n10_s8})
                          | ({19{load_step}} & step_i);
    assign operand_b_right = ({19{load_det}} & {1'b0, n10})
                           | ({19{load_num_w}} & 19'(r_bot))
                           | ({19{load_num_i}} & 19'(r_top))
                           | ({19{load_step}} & {1'b0, rcp});

    // Shared multipliers: operand registers
    always_ff @(posedge operand_clk) begin
        multiplier_a_left <= operand_a_left;
        multiplier_a_right <= operand_a_right;
        multiplier_b_left <= operand_b_left;
        multiplier_b_right <= operand_b_right;
    end

    assign multiplier_a_product = 38'(multiplier_a_left) * 38'(multiplier_a_right);
    assign multiplier_b_product = 38'(multiplier_b_left) * 38'(multiplier_b_right);

    // Stage 9: determinant products
    always_ff @(posedge stage_clk[9]) begin
        det_a_s9 <= 36'(multiplier_a_product);
        det_b_s9 <= 36'(multiplier_b_product);
        res_shift_s9 <= res_shift_s8;
        jac_shift_s9 <= jac_shift_s8;
        slot_s9 <= slot_s8;
    end

    // Stage 10: determinant, water numerator products
    always_ff @(posedge stage_clk[10]) begin
        det_s10 <= $signed(37'(det_a_s9) - 37'(det_b_s9));
        num_w_a_s10 <= 36'(multiplier_a_product);
        num_w_b_s10 <= 36'(multiplier_b_product);
        res_shift_s10 <= res_shift_s9;
        jac_shift_s10 <= jac_shift_s9;
        slot_s10 <= slot_s9;
    end

    // Stage 11: determinant magnitude normalized to bit 35. Below the
    // reciprocal's range it saturates to 1.0 with the largest shift.
    assign det_negative = det_s10[36];
    assign det_magnitude = 36'(det_negative ? -det_s10 : det_s10);
    assign det_zeros = 6'd36 - bit_length(37'(det_magnitude));
    assign det_out_of_range = det_zeros > 6'd16;

    // Stage 11: the normalized value is used only in range, where the shift
    // is at most 16, so the shifter takes the five low bits of det_zeros
    assign det_normalized = 16'((det_magnitude << det_zeros[4:0]) >> 19);

    // Stage 11: water numerator, iodine numerator products
    always_ff @(posedge stage_clk[11]) begin
        negative_s11 <= det_negative;
        if (det_out_of_range) begin
            rcp_index_s11 <= 5'd0;
            rcp_low_s11 <= 11'd0;
            det_shift_s11 <= 5'd16;
        end else begin
            rcp_index_s11 <= det_normalized[15:11];
            rcp_low_s11 <= det_normalized[10:0];
            det_shift_s11 <= 5'(det_zeros);
        end
        range_s11 <= det_out_of_range;
        num_w_s11 <= 37'(num_w_a_s10) - 37'(num_w_b_s10);
        num_i_a_s11 <= 36'(multiplier_a_product);
        num_i_b_s11 <= 36'(multiplier_b_product);
        res_shift_s11 <= res_shift_s10;
        jac_shift_s11 <= jac_shift_s10;
        slot_s11 <= slot_s10;
    end

    // Stage 12: reciprocal table, log2(e)/m for m in [1, 2), U1.17
    always_comb begin
        case (rcp_index_s11)
            5'd0:   table_value = 18'd189097;
            5'd1:   table_value = 18'd183367;
            5'd2:   table_value = 18'd177974;
            5'd3:   table_value = 18'd172889;
            5'd4:   table_value = 18'd168086;
            5'd5:   table_value = 18'd163543;
            5'd6:   table_value = 18'd159240;
            5'd7:   table_value = 18'd155156;
            5'd8:   table_value = 18'd151278;
            5'd9:   table_value = 18'd147588;
            5'd10:  table_value = 18'd144074;
            5'd11:  table_value = 18'd140723;
            5'd12:  table_value = 18'd137525;
            5'd13:  table_value = 18'd134469;
            5'd14:  table_value = 18'd131546;
            5'd15:  table_value = 18'd128747;
            5'd16:  table_value = 18'd126065;
            5'd17:  table_value = 18'd123492;
            5'd18:  table_value = 18'd121022;
            5'd19:  table_value = 18'd118649;
            5'd20:  table_value = 18'd116367;
            5'd21:  table_value = 18'd114172;
            5'd22:  table_value = 18'd112057;
            5'd23:  table_value = 18'd110020;
            5'd24:  table_value = 18'd108055;
            5'd25:  table_value = 18'd106160;
            5'd26:  table_value = 18'd104329;
            5'd27:  table_value = 18'd102561;
            5'd28:  table_value = 18'd100852;
            5'd29:  table_value = 18'd99198;
            5'd30:  table_value = 18'd97598;
            5'd31:  table_value = 18'd96049;
            default: table_value = 18'd0;
        endcase
    end

    always_comb begin
        case (rcp_index_s11)
            5'd0:   table_slope = 13'd5730;
            5'd1:   table_slope = 13'd5393;
            5'd2:   table_slope = 13'd5085;
            5'd3:   table_slope = 13'd4803;
            5'd4:   table_slope = 13'd4543;
            5'd5:   table_slope = 13'd4303;
            5'd6:   table_slope = 13'd4084;
            5'd7:   table_slope = 13'd3878;
            5'd8:   table_slope = 13'd3690;
            5'd9:   table_slope = 13'd3514;
            5'd10:  table_slope = 13'd3351;
            5'd11:  table_slope = 13'd3198;
            5'd12:  table_slope = 13'd3056;
            5'd13:  table_slope = 13'd2923;
            5'd14:  table_slope = 13'd2799;
            5'd15:  table_slope = 13'd2682;
            5'd16:  table_slope = 13'd2573;
            5'd17:  table_slope = 13'd2470;
            5'd18:  table_slope = 13'd2373;
            5'd19:  table_slope = 13'd2282;
            5'd20:  table_slope = 13'd2195;
            5'd21:  table_slope = 13'd2115;
            5'd22:  table_slope = 13'd2037;
            5'd23:  table_slope = 13'd1965;
            5'd24:  table_slope = 13'd1895;
            5'd25:  table_slope = 13'd1831;
            5'd26:  table_slope = 13'd1768;
            5'd27:  table_slope = 13'd1709;
            5'd28:  table_slope = 13'd1654;
            5'd29:  table_slope = 13'd1600;
            5'd30:  table_slope = 13'd1549;
            5'd31:  table_slope = 13'd1501;
            default: table_slope = 13'd0;
        endcase
    end

    // Stage 12: reciprocal table read, iodine numerator
    always_ff @(posedge stage_clk[12]) begin
        rcp_value_s12 <= table_value;
        rcp_slope_s12 <= table_slope;
        rcp_low_s12 <= rcp_low_s11;
        negative_s12 <= negative_s11;
        det_shift_s12 <= det_shift_s11;
        num_w_s12 <= num_w_s11;
        num_i_s12 <= 37'(num_i_a_s11) - 37'(num_i_b_s11);
        res_shift_s12 <= res_shift_s11;
        jac_shift_s12 <= jac_shift_s11;
        range_s12 <= range_s11;
        slot_s12 <= slot_s11;
    end

    // Stage 13: interpolation multiply
    assign rcp_slope_product = 24'(rcp_slope_s12) * 24'(rcp_low_s12);

    // Stage 13: numerators normalized together to 18 bits signed
    assign num_magnitude = 36'(num_w_s12 ^ {37{num_w_s12[36]}}) | 36'(num_i_s12 ^ {37{num_i_s12[36]}});
    assign num_length = bit_length(37'(num_magnitude));
    assign num_shift = (num_length > 6'd17) ? 5'(num_length - 6'd17) : 5'd0;

    always_ff @(posedge stage_clk[13]) begin
        rcp_value_s13 <= rcp_value_s12;
        rcp_correction_s13 <= 13'(rcp_slope_product >> 11);
        negative_s13 <= negative_s12;
        step_w_s13 <= 18'(num_w_s12 >>> num_shift);
        step_i_s13 <= 18'(num_i_s12 >>> num_shift);
        exponent_s13 <= 8'(det_shift_s12) + 8'(res_shift_s12) - 8'(jac_shift_s12) + 8'(num_shift) + STEP_EXPONENT;
        range_s13 <= range_s12;
        slot_s13 <= slot_s12;
    end

    // Stage 14: subtract; step signs follow the determinant's. The
    // reciprocal and the steps go to the multipliers' operand registers.
    assign rcp = rcp_value_s13 - 18'(rcp_correction_s13);

    always_comb begin
        if (negative_s13) begin
            step_w = -19'(step_w_s13);
            step_i = -19'(step_i_s13);
        end else begin
            step_w = 19'(step_w_s13);
            step_i = 19'(step_i_s13);
        end
    end

    always_ff @(posedge stage_clk[14]) begin
        exponent_s14 <= exponent_s13;
        range_s14 <= range_s13;
        slot_s14 <= slot_s13;
    end

    // Stage 15: step exponent clamped to the range that stage 16 resolves
    always_comb begin
        if (exponent_s14 > SCALE_EXPONENT_MAX) begin
            scale_exponent = SCALE_EXPONENT_MAX;
        end else if (exponent_s14 < SCALE_EXPONENT_MIN) begin
            scale_exponent = SCALE_EXPONENT_MIN;
        end else begin
            scale_exponent = exponent_s14;
        end
    end

    // Stage 15: step multiplies
    always_ff @(posedge stage_clk[15]) begin
        product_w_s15 <= 36'(multiplier_a_product);
        product_i_s15 <= 36'(multiplier_b_product);
        scale_shift_s15 <= 6'(SCALE_EXPONENT_MAX - scale_exponent);
        upd_range <= range_s14;
        upd_slot <= slot_s14;
    end

    // Stage 16: product times 2^exponent, floored, low 18 bits
    assign scaled_w = 18'($signed({product_w_s15, 18'd0}) >>> scale_shift_s15);
    assign scaled_i = 18'($signed({product_i_s15, 18'd0}) >>> scale_shift_s15);

    // Stage 16: the scaled product leaves 18 bits signed when a product bit
    // at or above bit (scale amount - 1) differs from the sign, or, at a
    // scale amount of 0, when the product is negative (the appended zero at
    // bit 17 then differs from the sign). The mask holds the bits to compare.
    // The term for a scale amount of 0 decides only a product of -1, which
    // the reciprocal's least value (see the assertion below) rules out; it
    // stays so that stage 16 is exact for any 36-bit product.
    always_comb begin
        for (int index = 0; index < 35; index++) begin
            overflow_mask[index] = 6'(index + 1) >= scale_shift_s15;
        end
    end

    assign overflow_w = |(overflow_mask & (product_w_s15[34:0] ^ {35{product_w_s15[35]}}))
                      | ((scale_shift_s15 == 6'd0) & product_w_s15[35]);
    assign overflow_i = |(overflow_mask & (product_i_s15[34:0] ^ {35{product_i_s15[35]}}))
                      | ((scale_shift_s15 == 6'd0) & product_i_s15[35]);

    // Stage 16: saturation to 18 bits signed
    always_comb begin
        if (!overflow_w) begin
            delta_w = scaled_w;
        end else if (product_w_s15[35]) begin
            delta_w = -18'sd131072;
        end else begin
            delta_w = 18'sd131071;
        end
    end

    always_comb begin
        if (!overflow_i) begin
            delta_i = scaled_i;
        end else if (product_i_s15[35]) begin
            delta_i = -18'sd131072;
        end else begin
            delta_i = 18'sd131071;
        end
    end

    // Stage 16: subtract from the slot's estimates, clamp to [0, max]
    always_comb begin
        current_tw = 16'd0;
        current_ti = 16'd0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            current_tw = current_tw | ({16{upd_lane == 1'(lane)}} & estimate_tw[16*lane +: 16]);
            current_ti = current_ti | ({16{upd_lane == 1'(lane)}} & estimate_ti[16*lane +: 16]);
        end
    end

    assign difference_w = $signed({3'd0, current_tw}) - 19'(delta_w);
    assign difference_i = $signed({3'd0, current_ti}) - 19'(delta_i);

    always_comb begin
        if (difference_w < 19'sd0) begin
            upd_tw = 16'd0;
            upd_water_clamped = 1'b1;
        end else if (difference_w > $signed({3'd0, water_max})) begin
            upd_tw = water_max;
            upd_water_clamped = 1'b1;
        end else begin
            upd_tw = 16'(difference_w);
            upd_water_clamped = 1'b0;
        end
    end

    always_comb begin
        if (difference_i < 19'sd0) begin
            upd_ti = 16'd0;
            upd_iodine_clamped = 1'b1;
        end else if (difference_i > $signed({3'd0, iodine_max})) begin
            upd_ti = iodine_max;
            upd_iodine_clamped = 1'b1;
        end else begin
            upd_ti = 16'(difference_i);
            upd_iodine_clamped = 1'b0;
        end
    end

`ifndef SYNTHESIS
    // Checks
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(handoff_valid))
        else $error("two hand-offs in one cycle");

    // The shared multipliers serve one stage a cycle, and stage 8's
    // registers hold until stage 10 has loaded the operands from them
    assert property (@(posedge clk) disable iff (!rst_n)
                     $onehot0({stage_valid[8], stage_valid[9], stage_valid[10], stage_valid[14]}))
        else $error("two stages on the shared multipliers");

    assert property (@(posedge clk) disable iff (!rst_n)
                     |handoff_valid |-> !(stage_valid[8] || stage_valid[9] || stage_valid[10]))
        else $error("hand-off while stage 8 is still read");

    // In the stages that multiply, the operand registers hold that stage's
    // operands (compared with ===, so that unknown operands in a four-state
    // run with unloaded memories do not count as a miss). (They load for one product pair a cycle: the loads are the
    // valids one stage before those of the check above.)
    assert property (@(posedge clk) disable iff (!rst_n)
                     stage_valid[8] |-> multiplier_a_left === {1'b0, n00_s8} && multiplier_a_right === {1'b0, n11_s8}
                                        && multiplier_b_left === {1'b0, n01_s8} && multiplier_b_right === {1'b0, n10_s8})
        else $error("determinant operands differ from stage 8's registers");

    assert property (@(posedge clk) disable iff (!rst_n)
                     stage_valid[9] |-> multiplier_a_left === {1'b0, n11_s8} && multiplier_a_right === 19'(r_top)
                                        && multiplier_b_left === {1'b0, n01_s8} && multiplier_b_right === 19'(r_bot))
        else $error("water numerator operands differ from stage 8's registers");

    assert property (@(posedge clk) disable iff (!rst_n)
                     stage_valid[10] |-> multiplier_a_left === {1'b0, n00_s8} && multiplier_a_right === 19'(r_bot)
                                         && multiplier_b_left === {1'b0, n10_s8} && multiplier_b_right === 19'(r_top))
        else $error("iodine numerator operands differ from stage 8's registers");

    assert property (@(posedge clk) disable iff (!rst_n)
                     stage_valid[14] |-> multiplier_a_left === $past(step_w) && multiplier_a_right === {1'b0, $past(rcp)}
                                         && multiplier_b_left === $past(step_i) && multiplier_b_right === {1'b0, $past(rcp)})
        else $error("step operands differ from stage 14's reciprocal and steps");

    // The reciprocal is at least 94,548 (2^17 log2(e) / 2, the table's
    // value at the top of its octave), so a step product that is not zero
    // has at least that magnitude; stage 16's saturation term for a shift
    // of zero rests on it
    assert property (@(posedge clk) disable iff (!rst_n)
                     stage_valid[13] |-> rcp >= 18'd94548)
        else $error("reciprocal %0d under its least value", rcp);

    initial begin
        assert (NUM_LANES >= 1 && NUM_LANES <= 2)
            else $error("NUM_LANES must be 1 or 2");
    end
`endif

endmodule
