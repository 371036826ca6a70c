// Unit testbench of sdu_solver. Two instances, one with NUM_LANES = 1 fed a
// hand-off every 16 cycles and one with NUM_LANES = 2 fed hand-offs that
// alternate lanes every 8 cycles, both from tests/cases/solver_vectors.hex.
// Every cycle is checked: upd_valid must pulse exactly LATENCY cycles after
// each hand-off and at no other time, and each update must match the bit-exact
// model's tw, ti, clamp flags and range flag, with the hand-off's slot and lane.
module sdu_solver_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Hand-off in stage 8 (lane cycle 16s + 23), update in stage 16 (16s + 31)
    localparam int LATENCY = 8;

    // Hand-off phases: one lane hands off at window phase 7, two lanes at 7 and 15
    localparam int ONE_LANE_PERIOD = 16;
    localparam int TWO_LANE_PERIOD = 8;
    localparam int HANDOFF_PHASE = 7;

    localparam int RESET_CYCLES = 5;
    localparam int START_CYCLE = 16;
    localparam int DRAIN_CYCLES = 3 * LATENCY;
    localparam int MAX_VECTORS = 8192;
    localparam int REPORT_LIMIT = 10;
    localparam real PERIOD_NS = 8.333;
    localparam string VECTOR_FILE = "tests/cases/solver_vectors.hex";

    // One line of the vector file; fields padded to whole hex digits
    typedef struct packed {
        logic [39:0] sum_top;
        logic [39:0] sum_bot;
        logic [39:0] jac_top_w;
        logic [39:0] jac_top_i;
        logic [39:0] jac_bot_w;
        logic [39:0] jac_bot_i;
        logic [23:0] m_top;
        logic [23:0] m_bot;
        logic [15:0] tw;
        logic [15:0] ti;
        logic [15:0] water_max;
        logic [15:0] iodine_max;
        logic [15:0] new_tw;
        logic [15:0] new_ti;
        logic [3:0]  water_clamped;
        logic [3:0]  iodine_clamped;
        logic [3:0]  range_flag;
    } vector_t;

    localparam int VECTOR_BITS = $bits(vector_t);

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // NUM_LANES = 1
    logic         one_handoff_valid;
    logic         one_handoff_slot;
    logic [36:0]  one_sum_top;
    logic [36:0]  one_sum_bot;
    logic [36:0]  one_jac_top_w;
    logic [36:0]  one_jac_top_i;
    logic [36:0]  one_jac_bot_w;
    logic [36:0]  one_jac_bot_i;
    logic [23:0]  one_m_top;
    logic [23:0]  one_m_bot;
    logic [15:0]  one_estimate_tw;
    logic [15:0]  one_estimate_ti;
    logic [15:0]  one_water_max;
    logic [15:0]  one_iodine_max;
    logic         one_upd_valid;
    logic         one_upd_lane;
    logic         one_upd_slot;
    logic [15:0]  one_upd_tw;
    logic [15:0]  one_upd_ti;
    logic         one_upd_water_clamped;
    logic         one_upd_iodine_clamped;
    logic         one_upd_range;

    // NUM_LANES = 2
    logic [1:0]   two_handoff_valid;
    logic [1:0]   two_handoff_slot;
    logic [73:0]  two_sum_top;
    logic [73:0]  two_sum_bot;
    logic [73:0]  two_jac_top_w;
    logic [73:0]  two_jac_top_i;
    logic [73:0]  two_jac_bot_w;
    logic [73:0]  two_jac_bot_i;
    logic [47:0]  two_m_top;
    logic [47:0]  two_m_bot;
    logic [31:0]  two_estimate_tw;
    logic [31:0]  two_estimate_ti;
    logic [15:0]  two_water_max;
    logic [15:0]  two_iodine_max;
    logic         two_upd_valid;
    logic         two_upd_lane;
    logic         two_upd_slot;
    logic [15:0]  two_upd_tw;
    logic [15:0]  two_upd_ti;
    logic         two_upd_water_clamped;
    logic         two_upd_iodine_clamped;
    logic         two_upd_range;

    sdu_solver #(
        .NUM_LANES (1)
    ) dut_one (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .handoff_valid      (one_handoff_valid),
        .handoff_slot       (one_handoff_slot),
        .handoff_sum_top    (one_sum_top),
        .handoff_sum_bot    (one_sum_bot),
        .handoff_jac_top_w  (one_jac_top_w),
        .handoff_jac_top_i  (one_jac_top_i),
        .handoff_jac_bot_w  (one_jac_bot_w),
        .handoff_jac_bot_i  (one_jac_bot_i),
        .handoff_m_top      (one_m_top),
        .handoff_m_bot      (one_m_bot),
        .estimate_tw        (one_estimate_tw),
        .estimate_ti        (one_estimate_ti),
        .water_max          (one_water_max),
        .iodine_max         (one_iodine_max),
        .upd_valid          (one_upd_valid),
        .upd_lane           (one_upd_lane),
        .upd_slot           (one_upd_slot),
        .upd_tw             (one_upd_tw),
        .upd_ti             (one_upd_ti),
        .upd_water_clamped  (one_upd_water_clamped),
        .upd_iodine_clamped (one_upd_iodine_clamped),
        .upd_range          (one_upd_range)
    );

    sdu_solver #(
        .NUM_LANES (2)
    ) dut_two (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .handoff_valid      (two_handoff_valid),
        .handoff_slot       (two_handoff_slot),
        .handoff_sum_top    (two_sum_top),
        .handoff_sum_bot    (two_sum_bot),
        .handoff_jac_top_w  (two_jac_top_w),
        .handoff_jac_top_i  (two_jac_top_i),
        .handoff_jac_bot_w  (two_jac_bot_w),
        .handoff_jac_bot_i  (two_jac_bot_i),
        .handoff_m_top      (two_m_top),
        .handoff_m_bot      (two_m_bot),
        .estimate_tw        (two_estimate_tw),
        .estimate_ti        (two_estimate_ti),
        .water_max          (two_water_max),
        .iodine_max         (two_iodine_max),
        .upd_valid          (two_upd_valid),
        .upd_lane           (two_upd_lane),
        .upd_slot           (two_upd_slot),
        .upd_tw             (two_upd_tw),
        .upd_ti             (two_upd_ti),
        .upd_water_clamped  (two_upd_water_clamped),
        .upd_iodine_clamped (two_upd_iodine_clamped),
        .upd_range          (two_upd_range)
    );

    // Vectors
    logic [VECTOR_BITS-1:0] file_words [MAX_VECTORS];
    vector_t vectors [$];

    // Bench state, per instance: the next vector to hand off, and the
    // expected updates by the cycle in which they are due
    longint cycle = 0;
    int next_one = 0;
    int next_two = 0;
    int pending_one [longint];
    int pending_two [longint];
    bit pending_slot_one [longint];
    bit pending_slot_two [longint];
    bit pending_lane_two [longint];
    int handoffs_one = 0;
    int handoffs_two = 0;
    int checked_one = 0;
    int checked_two = 0;
    int errors = 0;

    function automatic logic [36:0] random_37();
        return 37'({$urandom(), $urandom()});
    endfunction

    function automatic void error(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    task automatic read_vectors();
        vector_t entry;
        for (int i = 0; i < MAX_VECTORS; i++) begin
            file_words[i] = '1;
        end
        $readmemh(VECTOR_FILE, file_words);
        vectors = {};
        for (int i = 0; i < MAX_VECTORS; i++) begin
            if (file_words[i] === '1) begin
                break;
            end
            entry = file_words[i];
            if (entry.sum_top[39:37] != 3'd0 || entry.sum_bot[39:37] != 3'd0
                    || entry.jac_top_w[39:37] != 3'd0 || entry.jac_top_i[39:37] != 3'd0
                    || entry.jac_bot_w[39:37] != 3'd0 || entry.jac_bot_i[39:37] != 3'd0
                    || entry.water_clamped[3:1] != 3'd0 || entry.iodine_clamped[3:1] != 3'd0
                    || entry.range_flag[3:1] != 3'd0) begin
                error($sformatf("%s, vector %0d: a field exceeds its width", VECTOR_FILE, i));
            end
            vectors.push_back(entry);
        end
        if (vectors.size() == 0 || vectors.size() == MAX_VECTORS) begin
            error($sformatf("%s: %0d vectors read", VECTOR_FILE, vectors.size()));
        end
        $display("read %0d vectors from %s", vectors.size(), VECTOR_FILE);
    endtask

    // Inputs that the solver must ignore get random values
    task automatic randomize_one();
        one_handoff_valid = 1'b0;
        one_handoff_slot = 1'($urandom());
        one_sum_top = random_37();
        one_sum_bot = random_37();
        one_jac_top_w = random_37();
        one_jac_top_i = random_37();
        one_jac_bot_w = random_37();
        one_jac_bot_i = random_37();
        one_m_top = 24'($urandom());
        one_m_bot = 24'($urandom());
        one_estimate_tw = 16'($urandom());
        one_estimate_ti = 16'($urandom());
        one_water_max = 16'($urandom());
        one_iodine_max = 16'($urandom());
    endtask

    task automatic randomize_two();
        two_handoff_valid = 2'b00;
        two_handoff_slot = 2'($urandom());
        two_sum_top = {random_37(), random_37()};
        two_sum_bot = {random_37(), random_37()};
        two_jac_top_w = {random_37(), random_37()};
        two_jac_top_i = {random_37(), random_37()};
        two_jac_bot_w = {random_37(), random_37()};
        two_jac_bot_i = {random_37(), random_37()};
        two_m_top = {24'($urandom()), 24'($urandom())};
        two_m_bot = {24'($urandom()), 24'($urandom())};
        two_estimate_tw = $urandom();
        two_estimate_ti = $urandom();
        two_water_max = 16'($urandom());
        two_iodine_max = 16'($urandom());
    endtask

    // A lane slot without a ray hands off nothing: one scheduled hand-off in eight is left out
    function automatic bit take_handoff();
        return $urandom_range(7) != 0;
    endfunction

    task automatic drive_one();
        vector_t entry;
        bit slot;
        randomize_one();
        if (rst_n && cycle >= START_CYCLE && cycle % ONE_LANE_PERIOD == HANDOFF_PHASE
                && next_one < vectors.size() && take_handoff()) begin
            entry = vectors[next_one];
            slot = 1'($urandom());
            one_handoff_valid = 1'b1;
            one_handoff_slot = slot;
            one_sum_top = entry.sum_top[36:0];
            one_sum_bot = entry.sum_bot[36:0];
            one_jac_top_w = entry.jac_top_w[36:0];
            one_jac_top_i = entry.jac_top_i[36:0];
            one_jac_bot_w = entry.jac_bot_w[36:0];
            one_jac_bot_i = entry.jac_bot_i[36:0];
            one_m_top = entry.m_top;
            one_m_bot = entry.m_bot;
            pending_one[cycle + LATENCY] = next_one;
            pending_slot_one[cycle + LATENCY] = slot;
            next_one++;
            handoffs_one++;
        end
        // The lane presents the slot's estimates in the update cycle
        if (pending_one.exists(cycle)) begin
            entry = vectors[pending_one[cycle]];
            one_estimate_tw = entry.tw;
            one_estimate_ti = entry.ti;
            one_water_max = entry.water_max;
            one_iodine_max = entry.iodine_max;
        end
    endtask

    task automatic drive_two();
        vector_t entry;
        bit slot;
        bit lane;
        randomize_two();
        lane = 1'((cycle / TWO_LANE_PERIOD) % 2);
        if (rst_n && cycle >= START_CYCLE && cycle % TWO_LANE_PERIOD == HANDOFF_PHASE
                && next_two < vectors.size() && take_handoff()) begin
            entry = vectors[next_two];
            slot = 1'($urandom());
            two_handoff_valid[lane] = 1'b1;
            two_handoff_slot[lane] = slot;
            two_sum_top[37*lane +: 37] = entry.sum_top[36:0];
            two_sum_bot[37*lane +: 37] = entry.sum_bot[36:0];
            two_jac_top_w[37*lane +: 37] = entry.jac_top_w[36:0];
            two_jac_top_i[37*lane +: 37] = entry.jac_top_i[36:0];
            two_jac_bot_w[37*lane +: 37] = entry.jac_bot_w[36:0];
            two_jac_bot_i[37*lane +: 37] = entry.jac_bot_i[36:0];
            two_m_top[24*lane +: 24] = entry.m_top;
            two_m_bot[24*lane +: 24] = entry.m_bot;
            pending_two[cycle + LATENCY] = next_two;
            pending_slot_two[cycle + LATENCY] = slot;
            pending_lane_two[cycle + LATENCY] = lane;
            next_two++;
            handoffs_two++;
        end
        // Only the updated lane's estimates are presented; the other lane's stay random
        if (pending_two.exists(cycle)) begin
            entry = vectors[pending_two[cycle]];
            lane = pending_lane_two[cycle];
            two_estimate_tw[16*lane +: 16] = entry.tw;
            two_estimate_ti[16*lane +: 16] = entry.ti;
            two_water_max = entry.water_max;
            two_iodine_max = entry.iodine_max;
        end
    endtask

    function automatic void compare(input string name, input int index, input vector_t entry,
                                    input bit slot, input bit lane, input bit got_lane, input bit got_slot,
                                    input logic [15:0] got_tw, input logic [15:0] got_ti,
                                    input bit got_water_clamped, input bit got_iodine_clamped,
                                    input bit got_range);
        if (got_tw !== entry.new_tw || got_ti !== entry.new_ti
                || got_water_clamped !== entry.water_clamped[0] || got_iodine_clamped !== entry.iodine_clamped[0]
                || got_range !== entry.range_flag[0] || got_slot !== slot || got_lane !== lane) begin
            error($sformatf("%s, vector %0d: tw %h ti %h clamped %b%b range %b slot %b lane %b, expected tw %h ti %h clamped %b%b range %b slot %b lane %b",
                            name, index, got_tw, got_ti, got_water_clamped, got_iodine_clamped, got_range,
                            got_slot, got_lane, entry.new_tw, entry.new_ti, entry.water_clamped[0],
                            entry.iodine_clamped[0], entry.range_flag[0], slot, lane));
        end
    endfunction

    // Sampled in the middle of the cycle, after the inputs have settled
    task automatic check_one();
        int index;
        if (pending_one.exists(cycle)) begin
            index = pending_one[cycle];
            if (one_upd_valid !== 1'b1) begin
                error($sformatf("one lane, vector %0d: no upd_valid %0d cycles after its hand-off", index, LATENCY));
            end else begin
                compare("one lane", index, vectors[index], pending_slot_one[cycle], 1'b0,
                        one_upd_lane, one_upd_slot, one_upd_tw, one_upd_ti,
                        one_upd_water_clamped, one_upd_iodine_clamped, one_upd_range);
                checked_one++;
            end
            pending_one.delete(cycle);
            pending_slot_one.delete(cycle);
        end else if (one_upd_valid !== 1'b0) begin
            error($sformatf("one lane: upd_valid %b with no hand-off %0d cycles before", one_upd_valid, LATENCY));
        end
    endtask

    task automatic check_two();
        int index;
        if (pending_two.exists(cycle)) begin
            index = pending_two[cycle];
            if (two_upd_valid !== 1'b1) begin
                error($sformatf("two lanes, vector %0d: no upd_valid %0d cycles after its hand-off", index, LATENCY));
            end else begin
                compare("two lanes", index, vectors[index], pending_slot_two[cycle], pending_lane_two[cycle],
                        two_upd_lane, two_upd_slot, two_upd_tw, two_upd_ti,
                        two_upd_water_clamped, two_upd_iodine_clamped, two_upd_range);
                checked_two++;
            end
            pending_two.delete(cycle);
            pending_slot_two.delete(cycle);
            pending_lane_two.delete(cycle);
        end else if (two_upd_valid !== 1'b0) begin
            error($sformatf("two lanes: upd_valid %b with no hand-off %0d cycles before", two_upd_valid, LATENCY));
        end
    endtask

    initial begin
        int seed;
        longint cycle_limit;
        int drained;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        read_vectors();
        cycle_limit = START_CYCLE + longint'(vectors.size()) * ONE_LANE_PERIOD * 2 + 1000;
        drained = 0;
        randomize_one();
        randomize_two();
        while (drained < DRAIN_CYCLES && cycle < cycle_limit) begin
            @(posedge clk);
            #1;
            if (cycle == RESET_CYCLES) begin
                rst_n = 1'b1;
            end
            drive_one();
            drive_two();
            @(negedge clk);
            check_one();
            check_two();
            if (next_one == vectors.size() && next_two == vectors.size()
                    && pending_one.size() == 0 && pending_two.size() == 0) begin
                drained++;
            end
            cycle++;
        end
        if (drained < DRAIN_CYCLES) begin
            error($sformatf("time-out after %0d cycles", cycle));
        end
        $display("one lane: %0d hand-offs, %0d updates checked, %0d vectors", handoffs_one, checked_one,
                 vectors.size());
        $display("two lanes: %0d hand-offs, %0d updates checked, %0d vectors", handoffs_two, checked_two,
                 vectors.size());
        $display("%0d errors in %0d cycles, seed %0d", errors, cycle, seed);
        if (errors == 0 && vectors.size() > 0 && checked_one == vectors.size() && checked_two == vectors.size()) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "sdu_solver_tb failed");
        end
    end

endmodule
