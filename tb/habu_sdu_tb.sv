// Habu-SDU top-level testbench
module habu_sdu_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Stepping of the expected results
    localparam bit STEPPING_B = 1'b0;
    localparam string CASE_SUFFIX = "a";

    // Register map
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_RAY_COUNT = 16'h000C;
    localparam logic [15:0] ADDR_RESULT_COUNT = 16'h0010;
    localparam logic [15:0] ADDR_WATER_MAX = 16'h0014;
    localparam logic [15:0] ADDR_IODINE_MAX = 16'h0018;
    localparam logic [15:0] ADDR_MU_W = 16'h0040;
    localparam logic [15:0] ADDR_MU_I = 16'h0080;
    localparam logic [15:0] ADDR_GRID = 16'h4000;
    localparam logic [15:0] ADDR_BANK = 16'h8000;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int STATUS_BUSY = 0;
    localparam int STATUS_CLAMPED = 8;
    localparam int STATUS_AXI_ERROR = 9;
    localparam int STATUS_ILL = 10;

    // Figures of the specification
    localparam int LATENCY_LIMIT = 110;
    localparam real THROUGHPUT_LIMIT = 2.05;
    localparam int RESET_MIN_CORE_CYCLES = 4;
    localparam int SLOT_PERIOD = 96;
    localparam int ADMISSION_WINDOW = 4;

    // Bench sizes
    localparam int AXI_TIMEOUT = 200;
    localparam int CONFIG_WORDS = 4386;
    localparam int GRID_BASE_WORD = 34;
    localparam int BANK_BASE_WORD = 290;
    localparam int MAX_FILE_RAYS = 1024;
    localparam int SPARE_CHANNEL = 200;

    localparam int FEED_CONTINUOUS = 0;
    localparam int FEED_RANDOM = 1;
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW = 2;

    // ill_raw is the model's ungated ill-conditioned flag, 0 or 1
    typedef struct packed {
        logic [63:0] ray;
        logic [47:0] result;
        logic [3:0] ill_raw;
    } ray_case_t;

    typedef struct {
        ray_case_t entry;
        longint accept_cycle;
        longint stall_mark;
    } flight_t;

    // Ports
    logic clk_core = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;

    logic ray_valid = 1'b0;
    logic ray_ready;
    logic [63:0] ray_data = 64'd0;
    logic res_valid;
    logic res_ready = 1'b0;
    logic [47:0] res_data;
    logic [95:0] smp_in = 96'd0;
    logic [95:0] smp_out;

    logic s_axil_awvalid = 1'b0;
    logic s_axil_awready;
    logic [15:0] s_axil_awaddr = 16'd0;
    logic [2:0] s_axil_awprot = 3'd0;
    logic s_axil_wvalid = 1'b0;
    logic s_axil_wready;
    logic [31:0] s_axil_wdata = 32'd0;
    logic [3:0] s_axil_wstrb = 4'd0;
    logic s_axil_bvalid;
    logic s_axil_bready = 1'b0;
    logic [1:0] s_axil_bresp;
    logic s_axil_arvalid = 1'b0;
    logic s_axil_arready;
    logic [15:0] s_axil_araddr = 16'd0;
    logic [2:0] s_axil_arprot = 3'd0;
    logic s_axil_rvalid;
    logic s_axil_rready = 1'b0;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;

    habu_sdu dut (
        .clk_core       (clk_core),
        .clk_cfg        (clk_cfg),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ray_valid      (ray_valid),
        .ray_ready      (ray_ready),
        .ray_data       (ray_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .smp_in         (smp_in),
        .smp_out        (smp_out),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (s_axil_awprot),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (s_axil_arprot),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp)
    );

    // Run settings
    real period_ns = 8.333;
    real drive_delay = 2.0;
    string test_name = "";
    int seed = 1;
    int error_count = 0;
    longint watchdog_cycles = 300000;

    // Clocks, with clk_cfg toggled on every rising edge of clk_core so that the rising edges align
    initial begin : clocks
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.333;
        end
        drive_delay = period_ns / 4.0;
        clk_core = 1'b0;
        clk_cfg = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    // Random streams (0 main, 1 ray data, 2 sample bus, 3 feed and res_ready, 4 AXI)
    logic [63:0] random_state [5];

    function automatic logic [31:0] random_word(input int stream);
        logic [63:0] state;
        state = random_state[stream];
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        random_state[stream] = state;
        return state[63:32] ^ state[31:0];
    endfunction

    function automatic int random_range(input int stream, input int low, input int high);
        logic [31:0] span;
        span = 32'(high - low + 1);
        return low + int'(random_word(stream) % span);
    endfunction

    function automatic void fail(input string message);
        error_count++;
        $error("%s", message);
    endfunction

    function automatic string response_name(input logic [1:0] response);
        case (response)
            2'b00: return "OKAY";
            2'b01: return "EXOKAY";
            2'b10: return "SLVERR";
            2'b11: return "DECERR";
            default: return "unknown";
        endcase
    endfunction

    function automatic string result_fields(input logic [47:0] word);
        return $sformatf("tw %h ti %h ill %b water_clamped %b iodine_clamped %b reserved %h tag %h",
                         word[15:0], word[31:16], word[32], word[33], word[34], word[40:35], word[47:41]);
    endfunction

    // Shared state of the clk_core side
    longint core_cycle = 0;
    ray_case_t offer_queue [$];
    ray_case_t offer_current;
    bit offer_pending = 1'b0;
    flight_t flight [$];
    longint accept_log [$];
    int feed_mode = FEED_CONTINUOUS;
    int ready_mode = READY_HIGH;
    int gap_left = 0;
    int ready_run_left = 0;
    bit ready_level = 1'b1;
    longint stall_count = 0;
    bit enable_may_be_on = 1'b0;
    int lanes = 1;
    logic [31:0] id_expected = 32'h5344_0110;
    int reset_count = 0;
    int core_reset_seen = 0;
    bit core_checks_armed = 1'b0;
    bit cfg_checks_armed = 1'b0;

`ifdef HABU_WHITEBOX_CHECKS
    // Ungated flags that lane 0 must present, in acceptance order
    logic lane_ill_expected [$];
    longint whitebox_results = 0;
    longint whitebox_flagged = 0;
`endif

    // What the registers must show, tracked since the last reset
    longint rays_since_reset = 0;
    longint results_since_reset = 0;
    bit clamped_expected = 1'b0;
    bit ill_expected = 1'b0;
    bit axi_error_expected = 1'b0;
    int phase_reference = -1;
    int latency_low = 1000000;
    int latency_high = 0;

    // Measurement of one traffic phase
    int latency_max = 0;
    longint first_accept_cycle = -1;
    longint last_result_cycle = -1;
    int results_counted = 0;

    // Previous clk_core edge
    bit previous_res_valid = 1'b0;
    bit previous_res_ready = 1'b0;
    logic [47:0] previous_res_data = 48'd0;
    logic [95:0] smp_sampled_1 = 96'd0;
    logic [95:0] smp_sampled_2 = 96'd0;

    // AXI4-Lite masters drop their valids while in reset.
    // From a random power-up state a synchronizer can start asserted. Its domain's asynchronous
    // reset then sees no edge and acts on the first clock edge, so the reset checks of each side
    // start after that edge.
    always @(negedge rst_n) begin
        reset_count++;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
    end

    function automatic void clear_reset_tracking();
        flight.delete();
`ifdef HABU_WHITEBOX_CHECKS
        lane_ill_expected.delete();
`endif
        enable_may_be_on = 1'b0;
        rays_since_reset = 0;
        results_since_reset = 0;
        clamped_expected = 1'b0;
        ill_expected = 1'b0;
        phase_reference = -1;
        latency_low = 1000000;
        latency_high = 0;
        previous_res_valid = 1'b0;
        previous_res_ready = 1'b0;
    endfunction

    function automatic void check_result(input flight_t head);
        int latency;
        int phase;
        latency = int'(core_cycle - head.accept_cycle);
        results_since_reset++;
        results_counted++;
        last_result_cycle = core_cycle;

        if (res_data !== head.entry.result) begin
            fail($sformatf("cycle %0d: ray %h gave result %h (%s), expected %h (%s)",
                           core_cycle, head.entry.ray, res_data, result_fields(res_data),
                           head.entry.result, result_fields(head.entry.result)));
        end
`ifdef HABU_WHITEBOX_CHECKS
        check_leaving_flag(head);
`endif
        if (head.entry.result[33] || head.entry.result[34]) begin
            clamped_expected = 1'b1;
        end
        if (head.entry.result[32]) begin
            ill_expected = 1'b1;
        end

        // Timing with res_ready held high since acceptance
        if (head.stall_mark == stall_count) begin
            if (latency > LATENCY_LIMIT) begin
                fail($sformatf("cycle %0d: ray %h took %0d cycles from acceptance to result, limit %0d",
                               core_cycle, head.entry.ray, latency, LATENCY_LIMIT));
            end
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency < latency_low) begin
                latency_low = latency;
            end
            if (latency > latency_high) begin
                latency_high = latency;
            end
            if (latency_high - latency_low > ADMISSION_WINDOW) begin
                fail($sformatf("cycle %0d: latencies range from %0d to %0d cycles; a ray accepted in its admission window of %0d cycles would vary by %0d at most",
                               core_cycle, latency_low, latency_high, ADMISSION_WINDOW + 1, ADMISSION_WINDOW));
            end
            phase = int'(core_cycle % longint'(16 / lanes));
            if (phase_reference < 0) begin
                phase_reference = phase;
            end else if (phase != phase_reference) begin
                fail($sformatf("cycle %0d: result left at window phase %0d of %0d, earlier results at phase %0d",
                               core_cycle, phase, 16 / lanes, phase_reference));
            end
        end
    endfunction

`ifdef HABU_WHITEBOX_CHECKS
    // The base gates result bit 32 with the stepping tie, so no port shows its ungated
    // ill-conditioned flag. These checks read it inside the RTL: at the result that leaves,
    // and at the stepping gate's input when lane 0 presents a result. Sign-off's bench is
    // built without HABU_WHITEBOX_CHECKS, because its netlists do not keep these names.
    function automatic void check_leaving_flag(input flight_t head);
        whitebox_results++;
        if (head.entry.ill_raw[0]) begin
            whitebox_flagged++;
        end
        if (dut.result_ill_raw !== head.entry.ill_raw[0]) begin
            fail($sformatf("cycle %0d: ray %h left with ungated ill-conditioned flag %b, expected %b",
                           core_cycle, head.entry.ray, dut.result_ill_raw, head.entry.ill_raw[0]));
        end
    endfunction

    function automatic void check_lane_flag();
        logic expected;
        if (!core_checks_armed || dut.u_lane_0.result_valid !== 1'b1) begin
            return;
        end
        if (lanes != 1) begin
            fail($sformatf("cycle %0d: the lane check follows lane 0 alone, and the design has %0d lanes",
                           core_cycle, lanes));
            return;
        end
        if (lane_ill_expected.size() == 0) begin
            fail($sformatf("cycle %0d: lane 0 presented a result with no ray in flight", core_cycle));
            return;
        end
        expected = lane_ill_expected.pop_front();
        if (dut.u_lane_0.u_ill_gate.u_cell.A !== expected) begin
            fail($sformatf("cycle %0d: ungated ill-conditioned flag %b at the stepping gate of lane 0, expected %b",
                           core_cycle, dut.u_lane_0.u_ill_gate.u_cell.A, expected));
        end
    endfunction
`endif

    // The pass-through stages have no reset, so smp_out follows from the third edge on, in reset too
    function automatic void check_sample_bus();
        if (core_cycle > 2 && smp_out !== smp_sampled_2) begin
            fail($sformatf("cycle %0d: smp_out %h, expected smp_in of two cycles earlier %h",
                           core_cycle, smp_out, smp_sampled_2));
        end
        smp_sampled_2 = smp_sampled_1;
        smp_sampled_1 = smp_in;
    endfunction

    function automatic void sample_core_edge();
        flight_t head;
        core_cycle++;

        // In reset nothing is accepted or presented, and every ray in flight is lost
        if (rst_n !== 1'b1 || reset_count != core_reset_seen) begin
            core_reset_seen = reset_count;
            if (core_checks_armed && rst_n !== 1'b1) begin
                if (ray_ready !== 1'b0) begin
                    fail($sformatf("cycle %0d: ray_ready is %b while rst_n is asserted", core_cycle, ray_ready));
                end
                if (res_valid !== 1'b0) begin
                    fail($sformatf("cycle %0d: res_valid is %b while rst_n is asserted", core_cycle, res_valid));
                end
            end
            clear_reset_tracking();
            if (rst_n !== 1'b1) begin
                check_sample_bus();
                core_checks_armed = 1'b1;
                return;
            end
        end

        // Known control outputs
        if (core_checks_armed) begin
            if ($isunknown(ray_ready) || $isunknown(res_valid)) begin
                fail($sformatf("cycle %0d: ray_ready %b or res_valid %b unknown", core_cycle, ray_ready, res_valid));
            end
            if (res_valid === 1'b1 && $isunknown(res_data)) begin
                fail($sformatf("cycle %0d: res_data %h unknown while res_valid", core_cycle, res_data));
            end
        end

        // A presented result holds until taken
        if (previous_res_valid && !previous_res_ready) begin
            if (res_valid !== 1'b1) begin
                fail($sformatf("cycle %0d: res_valid fell before res_ready took the result", core_cycle));
            end else if (res_data !== previous_res_data) begin
                fail($sformatf("cycle %0d: res_data changed from %h to %h while waiting for res_ready",
                               core_cycle, previous_res_data, res_data));
            end
        end

`ifdef HABU_WHITEBOX_CHECKS
        check_lane_flag();
`endif

        // Result handshake
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
            if (flight.size() == 0) begin
                fail($sformatf("cycle %0d: result %h (%s) left with no ray in flight",
                               core_cycle, res_data, result_fields(res_data)));
            end else begin
                head = flight.pop_front();
                check_result(head);
            end
        end

        if (res_ready !== 1'b1) begin
            stall_count++;
        end

        // Ray handshake
        if (ray_valid === 1'b1 && ray_ready === 1'b1) begin
            if (!enable_may_be_on) begin
                fail($sformatf("cycle %0d: ray %h accepted while CTRL.ENABLE is 0", core_cycle, ray_data));
            end
            flight.push_back('{offer_current, core_cycle, stall_count});
`ifdef HABU_WHITEBOX_CHECKS
            lane_ill_expected.push_back(offer_current.ill_raw[0]);
`endif
            accept_log.push_back(core_cycle);
            if (first_accept_cycle < 0) begin
                first_accept_cycle = core_cycle;
            end
            rays_since_reset++;
            offer_pending = 1'b0;
            gap_left = next_gap();
        end else if (ray_ready === 1'b1 && !enable_may_be_on) begin
            fail($sformatf("cycle %0d: ray_ready high while CTRL.ENABLE is 0", core_cycle));
        end

        // One credit a ray, from acceptance until its result leaves
        if (flight.size() > 3 * lanes) begin
            fail($sformatf("cycle %0d: %0d rays hold credits, at most %0d allowed", core_cycle, flight.size(), 3 * lanes));
        end

        check_sample_bus();

        previous_res_valid = (res_valid === 1'b1);
        previous_res_ready = (res_ready === 1'b1);
        previous_res_data = res_data;
    endfunction

    function automatic int next_gap();
        int pick;
        if (feed_mode == FEED_CONTINUOUS) begin
            return 0;
        end
        pick = random_range(3, 0, 99);
        if (pick < 45) begin
            return 0;
        end else if (pick < 75) begin
            return random_range(3, 1, 10);
        end else if (pick < 95) begin
            return random_range(3, 11, 60);
        end
        return random_range(3, 61, 300);
    endfunction

    function automatic bit next_ready();
        int pick;
        if (ready_mode == READY_HIGH) begin
            return 1'b1;
        end else if (ready_mode == READY_LOW) begin
            return 1'b0;
        end
        if (ready_run_left == 0) begin
            ready_level = !ready_level;
            if (ready_level) begin
                ready_run_left = random_range(3, 1, 40);
            end else begin
                pick = random_range(3, 0, 99);
                if (pick < 65) begin
                    ready_run_left = random_range(3, 1, 8);
                end else if (pick < 90) begin
                    ready_run_left = random_range(3, 9, 100);
                end else begin
                    ready_run_left = random_range(3, 101, 400);
                end
            end
        end
        ready_run_left--;
        return ready_level;
    endfunction

    function automatic void drive_core_inputs();
        if (gap_left > 0) begin
            gap_left--;
        end else if (!offer_pending && offer_queue.size() > 0) begin
            offer_current = offer_queue.pop_front();
            offer_pending = 1'b1;
        end
        ray_valid = offer_pending;
        if (offer_pending) begin
            ray_data = offer_current.ray;
        end else begin
            ray_data = {random_word(1), random_word(1)};
        end
        res_ready = next_ready();
        smp_in = {random_word(2), random_word(2), random_word(2)};
    endfunction

    // clk_core side, sampled at the edge and driven a quarter period later
    initial begin : core_side
        forever begin
            @(posedge clk_core);
            sample_core_edge();
            if (core_cycle >= watchdog_cycles) begin
                fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, core_cycle));
                $finish;
            end
            #(drive_delay);
            drive_core_inputs();
        end
    end

    // clk_cfg side, AXI4-Lite protocol
    longint cfg_cycle = 0;
    int cfg_reset_seen = 0;
    int aw_handshakes = 0;
    int w_handshakes = 0;
    int b_handshakes = 0;
    int ar_handshakes = 0;
    int r_handshakes = 0;
    bit previous_bvalid = 1'b0;
    bit previous_bready = 1'b0;
    logic [1:0] previous_bresp = 2'b00;
    bit previous_rvalid = 1'b0;
    bit previous_rready = 1'b0;
    logic [1:0] previous_rresp = 2'b00;
    logic [31:0] previous_rdata = 32'd0;

    function automatic void sample_cfg_edge();
        int writes_accepted;
        cfg_cycle++;

        if (rst_n !== 1'b1 || reset_count != cfg_reset_seen) begin
            cfg_reset_seen = reset_count;
            if (cfg_checks_armed && rst_n !== 1'b1) begin
                if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
                    fail($sformatf("cfg cycle %0d: awready %b wready %b bvalid %b arready %b rvalid %b while rst_n is asserted",
                                   cfg_cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
                end
            end
            aw_handshakes = 0;
            w_handshakes = 0;
            b_handshakes = 0;
            ar_handshakes = 0;
            r_handshakes = 0;
            previous_bvalid = 1'b0;
            previous_rvalid = 1'b0;
            axi_error_expected = 1'b0;
            if (rst_n !== 1'b1) begin
                cfg_checks_armed = 1'b1;
                return;
            end
        end

        if (cfg_checks_armed) begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
                fail($sformatf("cfg cycle %0d: AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                               cfg_cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
            end
            if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
                fail($sformatf("cfg cycle %0d: bresp unknown", cfg_cycle));
            end
            if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) begin
                fail($sformatf("cfg cycle %0d: rresp %b or rdata %h unknown", cfg_cycle, s_axil_rresp, s_axil_rdata));
            end
        end

        // Write response
        if (previous_bvalid && !previous_bready) begin
            if (s_axil_bvalid !== 1'b1) begin
                fail($sformatf("cfg cycle %0d: bvalid fell before bready", cfg_cycle));
            end else if (s_axil_bresp !== previous_bresp) begin
                fail($sformatf("cfg cycle %0d: bresp changed while waiting for bready", cfg_cycle));
            end
        end
        writes_accepted = (aw_handshakes < w_handshakes) ? aw_handshakes : w_handshakes;
        if (s_axil_bvalid === 1'b1) begin
            if (b_handshakes >= writes_accepted) begin
                fail($sformatf("cfg cycle %0d: bvalid without an accepted write", cfg_cycle));
            end
            if (s_axil_bresp !== OKAY && s_axil_bresp !== SLVERR) begin
                fail($sformatf("cfg cycle %0d: bresp %s", cfg_cycle, response_name(s_axil_bresp)));
            end
            if (s_axil_bready === 1'b1) begin
                b_handshakes++;
                if (s_axil_bresp === SLVERR) begin
                    axi_error_expected = 1'b1;
                end
            end
        end

        // Read response
        if (previous_rvalid && !previous_rready) begin
            if (s_axil_rvalid !== 1'b1) begin
                fail($sformatf("cfg cycle %0d: rvalid fell before rready", cfg_cycle));
            end else if (s_axil_rresp !== previous_rresp || s_axil_rdata !== previous_rdata) begin
                fail($sformatf("cfg cycle %0d: rresp or rdata changed while waiting for rready", cfg_cycle));
            end
        end
        if (s_axil_rvalid === 1'b1) begin
            if (r_handshakes >= ar_handshakes) begin
                fail($sformatf("cfg cycle %0d: rvalid without an accepted read", cfg_cycle));
            end
            if (s_axil_rresp !== OKAY && s_axil_rresp !== SLVERR) begin
                fail($sformatf("cfg cycle %0d: rresp %s", cfg_cycle, response_name(s_axil_rresp)));
            end
            if (s_axil_rresp === SLVERR && s_axil_rdata !== 32'd0) begin
                fail($sformatf("cfg cycle %0d: SLVERR read returned rdata %h, expected 0", cfg_cycle, s_axil_rdata));
            end
            if (s_axil_rready === 1'b1) begin
                r_handshakes++;
                if (s_axil_rresp === SLVERR) begin
                    axi_error_expected = 1'b1;
                end
            end
        end

        // Requests
        if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
            aw_handshakes++;
        end
        if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
            w_handshakes++;
        end
        if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
            ar_handshakes++;
        end

        previous_bvalid = (s_axil_bvalid === 1'b1);
        previous_bready = (s_axil_bready === 1'b1);
        previous_bresp = s_axil_bresp;
        previous_rvalid = (s_axil_rvalid === 1'b1);
        previous_rready = (s_axil_rready === 1'b1);
        previous_rresp = s_axil_rresp;
        previous_rdata = s_axil_rdata;
    endfunction

    initial begin : cfg_side
        forever begin
            @(posedge clk_cfg);
            sample_cfg_edge();
        end
    end

    // AXI4-Lite master.
    // One process a direction performs the transfers. The handshake code then exists once,
    // which keeps Verilator's build small, and a write and a read can start in the same cycle.
    bit axi_jitter = 1'b0;

    typedef struct {
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0] strobe;
    } axi_request_t;

    axi_request_t write_requests [$];
    axi_request_t read_requests [$];
    int write_tickets = 0;
    int writes_done = 0;
    logic [1:0] write_response_last = 2'b11;
    bit write_aborted_last = 1'b0;
    int read_tickets = 0;
    int reads_done = 0;
    logic [1:0] read_response_last = 2'b11;
    logic [31:0] read_data_last = 32'd0;
    bit read_aborted_last = 1'b0;

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit aborted);
        int ticket;
        write_requests.push_back('{address, data, strobe});
        write_tickets++;
        ticket = write_tickets;
        wait (writes_done >= ticket);
        response = write_response_last;
        aborted = write_aborted_last;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit aborted);
        int ticket;
        read_requests.push_back('{address, 32'd0, 4'd0});
        read_tickets++;
        ticket = read_tickets;
        wait (reads_done >= ticket);
        data = read_data_last;
        response = read_response_last;
        aborted = read_aborted_last;
    endtask

    initial begin : write_server
        axi_request_t request;
        forever begin
            wait (write_tickets > writes_done);
            request = write_requests.pop_front();
            perform_write(request.address, request.data, request.strobe, write_response_last, write_aborted_last);
            writes_done++;
        end
    end

    initial begin : read_server
        axi_request_t request;
        forever begin
            wait (read_tickets > reads_done);
            request = read_requests.pop_front();
            perform_read(request.address, read_data_last, read_response_last, read_aborted_last);
            reads_done++;
        end
    end

    task automatic perform_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response, output bit aborted);
        int reset_mark;
        int aw_delay;
        int w_delay;
        int b_delay;
        int waited;
        bit aw_done;
        bit w_done;
        bit b_done;
        reset_mark = reset_count;
        aborted = 1'b0;
        response = 2'b11;
        aw_delay = axi_jitter ? random_range(4, 0, 2) : 0;
        w_delay = axi_jitter ? random_range(4, 0, 2) : 0;
        b_delay = axi_jitter ? random_range(4, 0, 3) : 0;

        @(posedge clk_cfg);
        #(drive_delay);
        if (reset_count != reset_mark || rst_n !== 1'b1) begin
            aborted = 1'b1;
            return;
        end
        // Payloads carry random values whenever their valid is low
        s_axil_awprot = 3'(random_word(4));
        if (aw_delay == 0) begin
            s_axil_awaddr = address;
        end else begin
            s_axil_awaddr = 16'(random_word(4));
        end
        if (w_delay == 0) begin
            s_axil_wdata = data;
            s_axil_wstrb = strobe;
        end else begin
            s_axil_wdata = random_word(4);
            s_axil_wstrb = 4'(random_word(4));
        end
        s_axil_awvalid = (aw_delay == 0);
        s_axil_wvalid = (w_delay == 0);
        s_axil_bready = (b_delay == 0);
        aw_done = 1'b0;
        w_done = 1'b0;
        b_done = 1'b0;
        waited = 0;

        while (!b_done) begin
            @(posedge clk_cfg);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && aw_done && w_done) begin
                response = s_axil_bresp;
                b_done = 1'b1;
            end
            if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
                aw_done = 1'b1;
            end
            if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
                w_done = 1'b1;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to %h: no response after %0d clk_cfg cycles (address %0s, data %0s)",
                               address, AXI_TIMEOUT, aw_done ? "accepted" : "waiting", w_done ? "accepted" : "waiting"));
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_bready = 1'b0;
                aborted = 1'b1;
                return;
            end
            #(drive_delay);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (aw_done) begin
                s_axil_awvalid = 1'b0;
                s_axil_awaddr = 16'(random_word(4));
                s_axil_awprot = 3'(random_word(4));
            end else if (aw_delay > 0) begin
                aw_delay--;
                s_axil_awvalid = (aw_delay == 0);
                s_axil_awaddr = (aw_delay == 0) ? address : 16'(random_word(4));
                s_axil_awprot = 3'(random_word(4));
            end
            if (w_done) begin
                s_axil_wvalid = 1'b0;
                s_axil_wdata = random_word(4);
                s_axil_wstrb = 4'(random_word(4));
            end else if (w_delay > 0) begin
                w_delay--;
                s_axil_wvalid = (w_delay == 0);
                s_axil_wdata = (w_delay == 0) ? data : random_word(4);
                s_axil_wstrb = (w_delay == 0) ? strobe : 4'(random_word(4));
            end
            if (b_done) begin
                s_axil_bready = 1'b0;
            end else if (b_delay > 0) begin
                b_delay--;
                s_axil_bready = (b_delay == 0);
            end
        end
    endtask

    task automatic perform_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                output bit aborted);
        int reset_mark;
        int ar_delay;
        int r_delay;
        int waited;
        bit ar_done;
        bit r_done;
        reset_mark = reset_count;
        aborted = 1'b0;
        response = 2'b11;
        data = 32'd0;
        ar_delay = axi_jitter ? random_range(4, 0, 2) : 0;
        r_delay = axi_jitter ? random_range(4, 0, 3) : 0;

        @(posedge clk_cfg);
        #(drive_delay);
        if (reset_count != reset_mark || rst_n !== 1'b1) begin
            aborted = 1'b1;
            return;
        end
        s_axil_arprot = 3'(random_word(4));
        if (ar_delay == 0) begin
            s_axil_araddr = address;
        end else begin
            s_axil_araddr = 16'(random_word(4));
        end
        s_axil_arvalid = (ar_delay == 0);
        s_axil_rready = (r_delay == 0);
        ar_done = 1'b0;
        r_done = 1'b0;
        waited = 0;

        while (!r_done) begin
            @(posedge clk_cfg);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && ar_done) begin
                data = s_axil_rdata;
                response = s_axil_rresp;
                r_done = 1'b1;
            end
            if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
                ar_done = 1'b1;
            end
            waited++;
            if (waited > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of %h: no response after %0d clk_cfg cycles (address %0s)",
                               address, AXI_TIMEOUT, ar_done ? "accepted" : "waiting"));
                s_axil_arvalid = 1'b0;
                s_axil_rready = 1'b0;
                aborted = 1'b1;
                return;
            end
            #(drive_delay);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (ar_done) begin
                s_axil_arvalid = 1'b0;
                s_axil_araddr = 16'(random_word(4));
                s_axil_arprot = 3'(random_word(4));
            end else if (ar_delay > 0) begin
                ar_delay--;
                s_axil_arvalid = (ar_delay == 0);
                s_axil_araddr = (ar_delay == 0) ? address : 16'(random_word(4));
                s_axil_arprot = 3'(random_word(4));
            end
            if (r_done) begin
                s_axil_rready = 1'b0;
            end else if (r_delay > 0) begin
                r_delay--;
                s_axil_rready = (r_delay == 0);
            end
        end
    endtask

    // Register access scripts. The tests queue steps with plain functions, and one process
    // performs them in order, because Verilator copies a timed task into every caller.
    localparam int STEP_WRITE = 0;
    localparam int STEP_READ = 1;
    localparam int STEP_STATUS = 2;
    localparam int STEP_TOGETHER = 3;

    localparam int EFFECT_NONE = 0;
    localparam int EFFECT_ENABLE = 1;
    localparam int EFFECT_DISABLE = 2;
    localparam int EFFECT_CLEAR_CLAMPED = 3;
    localparam int EFFECT_CLEAR_AXI_ERROR = 4;
    localparam int EFFECT_CLEAR_ILL = 5;

    typedef struct {
        int kind;
        int effect;
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0] strobe;
        logic [1:0] response;
        logic [15:0] read_address;
        logic [31:0] expected;
        bit compare;
        bit busy;
        int in_flight;
        string what;
    } step_t;

    step_t script [$];
    int script_tickets = 0;
    int scripts_done = 0;
    logic [31:0] script_read_data = 32'd0;

    // One step of an AXI script
    function automatic void make_step(output step_t step, input int kind, input int effect, input logic [15:0] address,
                                        input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response,
                                        input logic [15:0] read_address, input logic [31:0] expected, input bit compare,
                                        input string what);
        step.kind = kind;
        step.effect = effect;
        step.address = address;
        step.data = data;
        step.strobe = strobe;
        step.response = response;
        step.read_address = read_address;
        step.expected = expected;
        step.compare = compare;
        step.busy = 1'b0;
        step.in_flight = 0;
        step.what = what;
    endfunction

    function automatic void add_step(input int kind, input int effect, input logic [15:0] address,
                                     input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response,
                                     input logic [15:0] read_address, input logic [31:0] expected, input bit compare,
                                     input string what);
        step_t step;
        make_step(step, kind, effect, address, data, strobe, response, read_address, expected, compare, what);
        script.push_back(step);
    endfunction

    function automatic void add_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input logic [1:0] response, input string what);
        add_step(STEP_WRITE, EFFECT_NONE, address, data, strobe, response, 16'd0, 32'd0, 1'b0, what);
    endfunction

    function automatic void add_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] response,
                                     input string what);
        add_step(STEP_READ, EFFECT_NONE, address, 32'd0, 4'd0, response, address, expected, 1'b1, what);
    endfunction

    // A write and a read presented in the same cycle, both answered OKAY
    function automatic void add_together(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                         input logic [15:0] read_address, input logic [31:0] expected, input string what);
        add_step(STEP_TOGETHER, EFFECT_NONE, address, data, strobe, OKAY, read_address, expected, 1'b1, what);
    endfunction

    function automatic void add_enable(input bit value);
        add_step(STEP_WRITE, value ? EFFECT_ENABLE : EFFECT_DISABLE, ADDR_CTRL, {31'd0, value}, 4'hF, OKAY, 16'd0, 32'd0,
                 1'b0, value ? "CTRL.ENABLE set" : "CTRL.ENABLE clear");
    endfunction

    function automatic void add_clear(input int bit_index);
        int effect;
        if (bit_index == STATUS_CLAMPED) begin
            effect = EFFECT_CLEAR_CLAMPED;
        end else if (bit_index == STATUS_AXI_ERROR) begin
            effect = EFFECT_CLEAR_AXI_ERROR;
        end else begin
            effect = EFFECT_CLEAR_ILL;
        end
        add_step(STEP_WRITE, effect, ADDR_STATUS, 32'd1 << bit_index, 4'hF, OKAY, 16'd0, 32'd0, 1'b0,
                 "STATUS write-one-to-clear");
    endfunction

    // STATUS and the counters, expected from what the bench has seen when the step runs
    function automatic void add_status(input bit busy, input int in_flight, input string what);
        step_t step;
        step.kind = STEP_STATUS;
        step.effect = EFFECT_NONE;
        step.address = ADDR_STATUS;
        step.data = 32'd0;
        step.strobe = 4'd0;
        step.response = OKAY;
        step.read_address = ADDR_STATUS;
        step.expected = 32'd0;
        step.compare = 1'b1;
        step.busy = busy;
        step.in_flight = in_flight;
        step.what = what;
        script.push_back(step);
    endfunction

    task automatic run_script();
        int ticket;
        script_tickets++;
        ticket = script_tickets;
        wait (scripts_done >= ticket);
    endtask

    initial begin : script_server
        step_t step;
        forever begin
            wait (script_tickets > scripts_done);
            while (script.size() > 0) begin
                step = script.pop_front();
                execute_step(step);
            end
            scripts_done = script_tickets;
        end
    end

    task automatic execute_step(input step_t step);
        step_t counter_step;
        logic [1:0] response;
        logic [1:0] read_response;
        logic [31:0] data;
        bit aborted;
        bit read_aborted;

        // STATUS, then the two counters
        if (step.kind == STEP_STATUS) begin
            step.expected[STATUS_BUSY] = step.busy;
            step.expected[6:4] = 3'(step.in_flight);
            step.expected[STATUS_CLAMPED] = clamped_expected;
            step.expected[STATUS_AXI_ERROR] = axi_error_expected;
            step.expected[STATUS_ILL] = STEPPING_B && ill_expected;
            make_step(counter_step, STEP_READ, EFFECT_NONE, ADDR_RESULT_COUNT, 32'd0, 4'd0, OKAY, ADDR_RESULT_COUNT,
                      results_since_reset[31:0], 1'b1, {step.what, ", RESULT_COUNT"});
            script.push_front(counter_step);
            make_step(counter_step, STEP_READ, EFFECT_NONE, ADDR_RAY_COUNT, 32'd0, 4'd0, OKAY, ADDR_RAY_COUNT,
                      rays_since_reset[31:0], 1'b1, {step.what, ", RAY_COUNT"});
            script.push_front(counter_step);
            step.what = {step.what, ", STATUS"};
            step.kind = STEP_READ;
        end

        if (step.effect == EFFECT_ENABLE) begin
            enable_may_be_on = 1'b1;
        end
        response = 2'b11;
        read_response = 2'b11;
        aborted = 1'b0;
        read_aborted = 1'b0;
        data = 32'd0;
        if (step.kind == STEP_WRITE) begin
            axi_write(step.address, step.data, step.strobe, response, aborted);
        end else if (step.kind == STEP_READ) begin
            axi_read(step.read_address, data, read_response, read_aborted);
        end else begin
            fork
                axi_write(step.address, step.data, step.strobe, response, aborted);
                axi_read(step.read_address, data, read_response, read_aborted);
            join
        end

        // Write
        if (step.kind != STEP_READ) begin
            if (aborted) begin
                fail($sformatf("%s: write of %h to %h did not complete", step.what, step.data, step.address));
            end else if (response !== step.response) begin
                fail($sformatf("%s: write of %h (strobe %b) to %h answered %s, expected %s", step.what, step.data,
                               step.strobe, step.address, response_name(response), response_name(step.response)));
            end else begin
                case (step.effect)
                    EFFECT_DISABLE: enable_may_be_on = 1'b0;
                    EFFECT_CLEAR_CLAMPED: clamped_expected = 1'b0;
                    EFFECT_CLEAR_AXI_ERROR: axi_error_expected = 1'b0;
                    EFFECT_CLEAR_ILL: ill_expected = 1'b0;
                    default: ;
                endcase
            end
        end

        // Read
        if (step.kind != STEP_WRITE) begin
            script_read_data = data;
            if (read_aborted) begin
                fail($sformatf("%s: read of %h did not complete", step.what, step.read_address));
            end else if (read_response !== (step.kind == STEP_TOGETHER ? OKAY : step.response)) begin
                fail($sformatf("%s: read of %h answered %s, expected %s", step.what, step.read_address,
                               response_name(read_response), response_name(step.kind == STEP_TOGETHER ? OKAY : step.response)));
            end else if (step.compare && data !== step.expected) begin
                fail($sformatf("%s: read of %h gave %h, expected %h", step.what, step.read_address, data, step.expected));
            end
        end
    endtask

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                                input logic [3:0] strobe);
        logic [31:0] merged;
        for (int lane = 0; lane < 4; lane++) begin
            merged[8 * lane +: 8] = strobe[lane] ? new_value[8 * lane +: 8] : old_value[8 * lane +: 8];
        end
        return merged;
    endfunction

    // Waits, in the main thread after the clk_core side has sampled the edge
    task automatic next_core_cycle();
        @(posedge clk_core);
        #(drive_delay / 2.0);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) begin
            next_core_cycle();
        end
    endtask

    task automatic wait_idle(input int timeout_cycles, input string what);
        int waited;
        waited = 0;
        while (offer_queue.size() > 0 || offer_pending || flight.size() > 0) begin
            next_core_cycle();
            waited++;
            if (waited > timeout_cycles) begin
                fail($sformatf("%s: after %0d cycles %0d rays wait to be offered, %0d offered, %0d in flight",
                               what, timeout_cycles, offer_queue.size(), offer_pending, flight.size()));
                return;
            end
        end
    endtask

    task automatic wait_accepted(input longint count, input int timeout_cycles, input string what);
        int waited;
        waited = 0;
        while (rays_since_reset < count) begin
            next_core_cycle();
            waited++;
            if (waited > timeout_cycles) begin
                fail($sformatf("%s: %0d rays accepted after %0d cycles, expected %0d",
                               what, rays_since_reset, timeout_cycles, count));
                return;
            end
        end
    endtask

    function automatic void clear_measurement();
        latency_max = 0;
        first_accept_cycle = -1;
        last_result_cycle = -1;
        results_counted = 0;
        accept_log.delete();
    endfunction

    // Case files
    logic [63:0] config_words [CONFIG_WORDS];
    logic [115:0] file_words [MAX_FILE_RAYS];
    bit channel_loaded [512];

    task automatic read_config(input string name);
        for (int i = 0; i < CONFIG_WORDS; i++) begin
            config_words[i] = '1;
        end
        $readmemh({"tests/cases/", name}, config_words);
        if (config_words[CONFIG_WORDS - 1] === '1 || config_words[0] === '1) begin
            fail($sformatf("tests/cases/%s: fewer than %0d words read", name, CONFIG_WORDS));
        end
        for (int channel = 0; channel < 512; channel++) begin
            channel_loaded[channel] = 1'b0;
        end
    endtask

    task automatic read_rays(input string set, output ray_case_t rays [$]);
        string name;
        name = $sformatf("tests/cases/rays_%s_%s.hex", set, CASE_SUFFIX);
        for (int i = 0; i < MAX_FILE_RAYS; i++) begin
            file_words[i] = '1;
        end
        $readmemh(name, file_words);
        rays = {};
        for (int i = 0; i < MAX_FILE_RAYS; i++) begin
            if (file_words[i] === '1) begin
                break;
            end
            rays.push_back(file_words[i]);
            if (file_words[i][3:1] !== 3'd0) begin
                fail($sformatf("%s, ray %0d: ungated ill-conditioned flag %h is not 0 or 1", name, i, file_words[i][3:0]));
            end
        end
        if (rays.size() == 0) begin
            fail($sformatf("%s: no rays read", name));
        end
        $display("read %0d rays from %s", rays.size(), name);
    endtask

    function automatic logic [15:0] grid_address(input int index);
        return 16'(ADDR_GRID + 4 * index);
    endfunction

    function automatic logic [15:0] bank_address(input int bank, input int channel, input int half);
        return 16'(ADDR_BANK + 4096 * bank + 8 * channel + 4 * half);
    endfunction

    function automatic logic [15:0] mu_w_address(input int bin);
        return 16'(ADDR_MU_W + 4 * bin);
    endfunction

    function automatic logic [15:0] mu_i_address(input int bin);
        return 16'(ADDR_MU_I + 4 * bin);
    endfunction

    function automatic logic [31:0] config_grid(input int index);
        return config_words[GRID_BASE_WORD + index][31:0];
    endfunction

    function automatic logic [31:0] config_bank(input int bank, input int channel, input int half);
        logic [63:0] word;
        word = config_words[BANK_BASE_WORD + 8 * channel + bank];
        return (half != 0) ? word[63:32] : word[31:0];
    endfunction

    function automatic logic [31:0] config_mu_w(input int bin);
        return {16'd0, config_words[bin][15:0]};
    endfunction

    function automatic logic [31:0] config_mu_i(input int bin);
        return {16'd0, config_words[16 + bin][15:0]};
    endfunction

    function automatic void add_model_registers();
        for (int bin = 0; bin < 16; bin++) begin
            add_write(mu_w_address(bin), config_mu_w(bin), 4'hF, OKAY, "MU_W load");
            add_write(mu_i_address(bin), config_mu_i(bin), 4'hF, OKAY, "MU_I load");
        end
        add_write(ADDR_WATER_MAX, {16'd0, config_words[32][15:0]}, 4'hF, OKAY, "WATER_MAX load");
        add_write(ADDR_IODINE_MAX, {16'd0, config_words[33][15:0]}, 4'hF, OKAY, "IODINE_MAX load");
    endfunction

    function automatic void add_model_register_checks(input string what);
        for (int bin = 0; bin < 16; bin++) begin
            add_read(mu_w_address(bin), config_mu_w(bin), OKAY, $sformatf("%s: MU_W[%0d]", what, bin));
            add_read(mu_i_address(bin), config_mu_i(bin), OKAY, $sformatf("%s: MU_I[%0d]", what, bin));
        end
        add_read(ADDR_WATER_MAX, {16'd0, config_words[32][15:0]}, OKAY, {what, ": WATER_MAX"});
        add_read(ADDR_IODINE_MAX, {16'd0, config_words[33][15:0]}, OKAY, {what, ": IODINE_MAX"});
    endfunction

    function automatic void add_channel(input int channel);
        for (int bank = 0; bank < 8; bank++) begin
            for (int half = 0; half < 2; half++) begin
                add_write(bank_address(bank, channel, half), config_bank(bank, channel, half), 4'hF, OKAY, "BANK load");
            end
        end
        channel_loaded[channel] = 1'b1;
    endfunction

    // Coefficients, limits, the whole grid and each channel that the rays use, with the AXI
    // channels in random order and delays unless load_jitter is cleared
    bit load_jitter = 1'b1;

    task automatic load_all_for(input ray_case_t rays [$]);
        int channel;
        bit jitter_before;
        jitter_before = axi_jitter;
        axi_jitter = load_jitter;
        add_model_registers();
        for (int index = 0; index < 256; index++) begin
            add_write(grid_address(index), config_grid(index), 4'hF, OKAY, "GRID load");
        end
        foreach (rays[i]) begin
            channel = int'(rays[i].ray[56:48]);
            if (!channel_loaded[channel]) begin
                add_channel(channel);
            end
        end
        run_script();
        axi_jitter = jitter_before;
    endtask

    // Register checks
    task automatic check_id();
        logic [31:0] value;
        add_step(STEP_READ, EFFECT_NONE, ADDR_ID, 32'd0, 4'd0, OKAY, ADDR_ID, 32'd0, 1'b0, "ID read");
        run_script();
        value = script_read_data;
        if (value[31:8] !== 24'h5344_01) begin
            fail($sformatf("ID reads %h, expected 0x534401 in bits 31:8", value));
        end
        if (value[3:0] !== (STEPPING_B ? 4'd1 : 4'd0)) begin
            fail($sformatf("ID stepping field reads %0d, expected %0d", value[3:0], STEPPING_B));
        end
        if (value[7:4] !== 4'd1 && value[7:4] !== 4'd2) begin
            fail($sformatf("ID NUM_LANES field reads %0d, expected 1 or 2", value[7:4]));
        end else begin
            lanes = int'(value[7:4]);
        end
        id_expected = {24'h5344_01, 4'(lanes), STEPPING_B ? 4'd1 : 4'd0};
    endtask

    function automatic void add_reset_values(input string what, input bit with_model_registers);
        add_read(ADDR_ID, id_expected, OKAY, {what, ": ID"});
        add_read(ADDR_CTRL, 32'd0, OKAY, {what, ": CTRL"});
        add_read(ADDR_STATUS, 32'd0, OKAY, {what, ": STATUS"});
        add_read(ADDR_RAY_COUNT, 32'd0, OKAY, {what, ": RAY_COUNT"});
        add_read(ADDR_RESULT_COUNT, 32'd0, OKAY, {what, ": RESULT_COUNT"});
        if (with_model_registers) begin
            add_read(ADDR_WATER_MAX, 32'h0000_FFFF, OKAY, {what, ": WATER_MAX"});
            add_read(ADDR_IODINE_MAX, 32'h0000_FFFF, OKAY, {what, ": IODINE_MAX"});
            for (int bin = 0; bin < 16; bin++) begin
                add_read(mu_w_address(bin), 32'd0, OKAY, $sformatf("%s: MU_W[%0d]", what, bin));
                add_read(mu_i_address(bin), 32'd0, OKAY, $sformatf("%s: MU_I[%0d]", what, bin));
            end
        end
    endfunction

    // Ray traffic
    function automatic void offer_rays(input ray_case_t rays [$]);
        foreach (rays[i]) begin
            offer_queue.push_back(rays[i]);
        end
    endfunction

    task automatic run_rays(input ray_case_t rays [$], input int feed, input int ready, input int timeout_cycles,
                            input string what);
        feed_mode = feed;
        ready_mode = ready;
        offer_rays(rays);
        wait_idle(timeout_cycles, what);
    endtask

    // With continuous input and res_ready high, a slot takes its next ray 96 cycles after the last
    function automatic void check_back_to_back(input string what);
        longint spacing;
        for (int n = 0; n + 2 * lanes < accept_log.size(); n++) begin
            spacing = accept_log[n + 2 * lanes] - accept_log[n];
            if (spacing < SLOT_PERIOD - ADMISSION_WINDOW || spacing > SLOT_PERIOD + ADMISSION_WINDOW) begin
                fail($sformatf("%s: rays %0d and %0d accepted %0d cycles apart, expected %0d to %0d with continuous input",
                               what, n, n + 2 * lanes, spacing, SLOT_PERIOD - ADMISSION_WINDOW, SLOT_PERIOD + ADMISSION_WINDOW));
            end
        end
    endfunction

    function automatic void select_rays(input ray_case_t source [$], input int first, input int count,
                                        output ray_case_t selected [$]);
        selected = {};
        for (int i = first; i < first + count && i < source.size(); i++) begin
            selected.push_back(source[i]);
        end
    endfunction

    // Resets
    task automatic pulse_reset(input real phase_fraction, input int length_cycles);
        @(posedge clk_core);
        #(period_ns * phase_fraction);
        rst_n = 1'b0;
        #(period_ns * length_cycles);
        rst_n = 1'b1;
    endtask

    task automatic start_run(input int reset_cycles);
        rst_n = 1'b1;
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(period_ns * reset_cycles);
        rst_n = 1'b1;
        check_id();
    endtask

    // Continuous rays with res_ready high, for throughput, latency and the power activity
    task automatic test_workload();
        ray_case_t all_rays [$];
        ray_case_t rays [$];
        real throughput;
        longint cycles;
        watchdog_cycles = 80000;
        read_config("config.hex");
        read_rays("bench", all_rays);
        select_rays(all_rays, 0, 320, rays);

        // A short load keeps this run short in gate-level simulation
        load_jitter = 1'b0;
        load_all_for(rays);
        add_enable(1'b1);
        run_script();

        clear_measurement();
        $display("FIGURE traffic_start_ns %0.1f", $realtime);
        run_rays(rays, FEED_CONTINUOUS, READY_HIGH, 60 * rays.size() + 500, "workload");
        $display("FIGURE traffic_end_ns %0.1f", $realtime);
        if (results_counted != rays.size()) begin
            fail($sformatf("workload: %0d results for %0d rays", results_counted, rays.size()));
        end
        check_back_to_back("workload");

        cycles = last_result_cycle - first_accept_cycle;
        throughput = 1000.0 * results_counted / (real'(cycles) * period_ns);
        $display("FIGURE mrays_per_s %0.3f", throughput);
        $display("FIGURE max_latency_cycles %0d", latency_max);
        $display("workload: %0d rays in %0d cycles, latency %0d to %0d cycles", results_counted, cycles, latency_low,
                 latency_high);
        if (throughput < THROUGHPUT_LIMIT) begin
            fail($sformatf("workload: %0.3f M rays/s, below the required %0.2f", throughput, THROUGHPUT_LIMIT));
        end
        if (latency_max > LATENCY_LIMIT || latency_max == 0) begin
            fail($sformatf("workload: maximum latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
        end
        add_status(1'b0, 0, "workload end");
        run_script();
    endtask

    // Random input gaps, res_ready with long low periods, full credits
    task automatic test_stalls();
        ray_case_t all_rays [$];
        ray_case_t rays [$];
        ray_case_t part [$];
        longint accepted_before;
        watchdog_cycles = 150000;
        read_config("config.hex");
        read_rays("bench", all_rays);
        select_rays(all_rays, 100, 250, rays);
        load_all_for(rays);
        add_enable(1'b1);
        run_script();

        select_rays(rays, 0, 110, part);
        run_rays(part, FEED_RANDOM, READY_RANDOM, 110 * 400, "stalls, first part");

        // With res_ready low, admission stops at 3 * NUM_LANES credits
        ready_mode = READY_LOW;
        feed_mode = FEED_CONTINUOUS;
        accepted_before = rays_since_reset;
        select_rays(rays, 110, 3 * lanes + 3, part);
        offer_rays(part);
        wait_core(500);
        if (flight.size() != 3 * lanes) begin
            fail($sformatf("stalls: with res_ready low %0d rays hold credits, expected %0d", flight.size(), 3 * lanes));
        end
        if (res_valid !== 1'b1) begin
            fail("stalls: no result presented while res_ready is low and rays are finished");
        end
        add_status(1'b1, 3 * lanes, "stalls, credits full");
        run_script();
        wait_core(200);
        if (rays_since_reset != accepted_before + 3 * lanes) begin
            fail($sformatf("stalls: %0d rays accepted while res_ready was low, expected %0d",
                           rays_since_reset - accepted_before, 3 * lanes));
        end
        ready_mode = READY_RANDOM;
        wait_idle(20000, "stalls, after full credits");

        select_rays(rays, 110 + 3 * lanes + 3, 250, part);
        run_rays(part, FEED_RANDOM, READY_RANDOM, part.size() * 400, "stalls, second part");
        add_status(1'b0, 0, "stalls end");
        run_script();
    endtask

    // Input pauses long enough for the lanes to idle and wake at random phases
    task automatic test_gaps();
        ray_case_t all_rays [$];
        ray_case_t rays [$];
        ray_case_t part [$];
        int next_ray;
        int burst_sizes [12];
        watchdog_cycles = 40000;
        read_config("config.hex");
        read_rays("bench", all_rays);
        select_rays(all_rays, 360, 60, rays);
        load_all_for(rays);
        add_enable(1'b1);
        run_script();

        burst_sizes = '{1, 2, 1, 3, 5, 1, 2, 4, 1, 7, 2, 1};
        next_ray = 0;
        feed_mode = FEED_CONTINUOUS;
        ready_mode = READY_HIGH;
        foreach (burst_sizes[i]) begin
            select_rays(rays, next_ray, burst_sizes[i], part);
            next_ray += burst_sizes[i];
            offer_rays(part);
            wait_accepted(rays_since_reset + part.size(), 2000, "gaps, burst");
            wait_core(random_range(0, 120, 700));
        end
        wait_idle(2000, "gaps");
        if (results_since_reset != next_ray) begin
            fail($sformatf("gaps: %0d results for %0d rays", results_since_reset, next_ray));
        end
        add_status(1'b0, 0, "gaps end");
        run_script();
    endtask

    // Registers, access types, errors, memories, conflicts and ENABLE with rays in flight
    task automatic test_axi();
        ray_case_t all_rays [$];
        ray_case_t rays [$];
        ray_case_t part [$];
        logic [31:0] old_value;
        logic [31:0] pattern;
        logic [3:0] strobes [$];
        logic [15:0] unmapped [$];
        int channel;
        int in_flight_at_disable;
        logic [31:0] patterns [4];
        int pattern_channels [4];
        int pattern_indices [4];
        int word_count;
        watchdog_cycles = 120000;
        axi_jitter = 1'b1;

        add_reset_values("after reset", 1'b1);

        // CTRL holds bit 0 only
        add_step(STEP_WRITE, EFFECT_ENABLE, ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, 16'd0, 32'd0, 1'b0, "CTRL all ones");
        add_read(ADDR_CTRL, 32'h0000_0001, OKAY, "CTRL after all ones");
        add_step(STEP_WRITE, EFFECT_DISABLE, ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, 16'd0, 32'd0, 1'b0, "CTRL bit 0 clear");
        add_read(ADDR_CTRL, 32'h0000_0000, OKAY, "CTRL after clear");
        add_step(STEP_WRITE, EFFECT_ENABLE, ADDR_CTRL, 32'h0000_0001, 4'h1, OKAY, 16'd0, 32'd0, 1'b0, "CTRL byte 0");
        add_read(ADDR_CTRL, 32'h0000_0001, OKAY, "CTRL after byte 0 write");
        add_write(ADDR_CTRL, 32'h0000_0000, 4'hE, OKAY, "CTRL upper bytes");
        add_read(ADDR_CTRL, 32'h0000_0001, OKAY, "CTRL after upper byte write");
        add_enable(1'b0);
        add_read(ADDR_CTRL, 32'h0000_0000, OKAY, "CTRL disabled");

        // Clamp limits (16 bits, byte strobes, address bits 1:0 ignored)
        add_write(ADDR_WATER_MAX, 32'hA5A5_1234, 4'hF, OKAY, "WATER_MAX");
        add_read(ADDR_WATER_MAX, 32'h0000_1234, OKAY, "WATER_MAX");
        add_write(ADDR_IODINE_MAX, 32'h5A5A_8765, 4'hF, OKAY, "IODINE_MAX");
        add_read(ADDR_IODINE_MAX, 32'h0000_8765, OKAY, "IODINE_MAX");
        add_write(ADDR_WATER_MAX, 32'hFFFF_CD00, 4'b0010, OKAY, "WATER_MAX byte 1");
        add_read(ADDR_WATER_MAX, 32'h0000_CD34, OKAY, "WATER_MAX after byte 1");
        add_write(ADDR_WATER_MAX, 32'h0000_0099, 4'b0001, OKAY, "WATER_MAX byte 0");
        add_read(ADDR_WATER_MAX, 32'h0000_CD99, OKAY, "WATER_MAX after byte 0");
        add_write(ADDR_WATER_MAX, 32'hFFFF_FFFF, 4'b1100, OKAY, "WATER_MAX bytes 2 and 3");
        add_read(ADDR_WATER_MAX, 32'h0000_CD99, OKAY, "WATER_MAX after bytes 2 and 3");
        add_write(ADDR_WATER_MAX, 32'h0000_0000, 4'b0000, OKAY, "WATER_MAX no strobe");
        add_read(ADDR_WATER_MAX, 32'h0000_CD99, OKAY, "WATER_MAX after no strobe");
        add_write(16'(ADDR_IODINE_MAX + 3), 32'h0000_4321, 4'hF, OKAY, "IODINE_MAX, address bits 1:0 set");
        add_read(16'(ADDR_IODINE_MAX + 1), 32'h0000_4321, OKAY, "IODINE_MAX, address bits 1:0 set");

        // Distinct coefficients expose decode faults
        for (int bin = 0; bin < 16; bin++) begin
            add_write(mu_w_address(bin), 32'hDEAD_0000 | (32'h1357 ^ (32'h0111 * bin)), 4'hF, OKAY, "MU_W pattern");
            add_write(mu_i_address(bin), 32'hBEEF_0000 | (32'h8ACE ^ (32'h1010 * bin)), 4'hF, OKAY, "MU_I pattern");
        end
        for (int bin = 0; bin < 16; bin++) begin
            add_read(mu_w_address(bin), 32'h1357 ^ (32'h0111 * bin), OKAY, $sformatf("MU_W[%0d] pattern", bin));
            add_read(mu_i_address(bin), 32'h8ACE ^ (32'h1010 * bin), OKAY, $sformatf("MU_I[%0d] pattern", bin));
        end
        add_write(mu_i_address(9), 32'h0000_00A1, 4'b0001, OKAY, "MU_I[9] byte 0");
        add_read(mu_i_address(9), ((32'h8ACE ^ (32'h1010 * 9)) & 32'hFF00) | 32'hA1, OKAY, "MU_I[9] after byte 0");

        // Read-only registers
        add_write(ADDR_ID, 32'h0000_0000, 4'hF, OKAY, "ID write");
        add_read(ADDR_ID, id_expected, OKAY, "ID after write");
        add_write(ADDR_RAY_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "RAY_COUNT write");
        add_read(ADDR_RAY_COUNT, 32'd0, OKAY, "RAY_COUNT after write");
        add_write(ADDR_RESULT_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY, "RESULT_COUNT write");
        add_read(ADDR_RESULT_COUNT, 32'd0, OKAY, "RESULT_COUNT after write");
        add_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
        add_read(ADDR_STATUS, 32'd0, OKAY, "STATUS after write");

        // Unmapped addresses, and the sticky AXI_ERROR bit
        unmapped = {16'h001C, 16'h0020, 16'h003C, 16'h00C0, 16'h00FC, 16'h0100, 16'h1000,
                     16'h3FFC, 16'h4400, 16'h5000, 16'h7FFC, 16'h2A54};
        for (int i = 0; i < unmapped.size(); i++) begin
            add_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
            add_read(unmapped[i], 32'd0, SLVERR, "unmapped read");
            if (i == 0) begin
                add_read(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR, OKAY, "STATUS after SLVERR");
                add_write(ADDR_STATUS, ~(32'd1 << STATUS_AXI_ERROR), 4'hF, OKAY, "STATUS write of zero to AXI_ERROR");
                add_read(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR, OKAY, "STATUS after zero write to AXI_ERROR");
                add_clear(STATUS_AXI_ERROR);
                add_read(ADDR_STATUS, 32'd0, OKAY, "STATUS after AXI_ERROR cleared");
            end
        end
        add_read(ADDR_CTRL, 32'd0, OKAY, "CTRL after unmapped writes");
        add_read(ADDR_WATER_MAX, 32'h0000_CD99, OKAY, "WATER_MAX after unmapped writes");
        add_read(ADDR_IODINE_MAX, 32'h0000_4321, OKAY, "IODINE_MAX after unmapped writes");
        add_read(ADDR_MU_W, 32'h1357, OKAY, "MU_W[0] after unmapped writes");
        add_read(mu_i_address(15), 32'h8ACE ^ (32'h1010 * 15), OKAY, "MU_I[15] after unmapped writes");
        add_clear(STATUS_AXI_ERROR);
        run_script();

        // Memory load, readback and byte strobes
        read_config("config.hex");
        read_rays("bench", all_rays);
        select_rays(all_rays, 200, 40, rays);
        load_all_for(rays);
        add_model_register_checks("model registers after load");
        for (int index = 0; index < 256; index++) begin
            add_read(grid_address(index), config_grid(index), OKAY, $sformatf("GRID[%0d] readback", index));
        end
        for (channel = 0; channel < 512; channel++) begin
            if (channel_loaded[channel]) begin
                for (int bank = 0; bank < 8; bank++) begin
                    for (int half = 0; half < 2; half++) begin
                        add_read(bank_address(bank, channel, half), config_bank(bank, channel, half), OKAY,
                                 $sformatf("BANK %0d channel %0d half %0d readback", bank, channel, half));
                    end
                end
            end
        end

        // Every data bit at 0 and at 1 in both halves of every bank and in the grid. Each pass
        // rotates the patterns by one word, so that neighbouring words differ.
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
        pattern_channels = '{0, 170, 341, 511};
        pattern_indices = '{0, 85, 170, 255};
        for (int pass = 0; pass < 4; pass++) begin
            for (int read_back = 0; read_back < 2; read_back++) begin
                word_count = pass;
                foreach (pattern_channels[c]) begin
                    for (int bank = 0; bank < 8; bank++) begin
                        for (int half = 0; half < 2; half++) begin
                            if (read_back == 0) begin
                                add_write(bank_address(bank, pattern_channels[c], half), patterns[word_count % 4], 4'hF,
                                          OKAY, "BANK pattern");
                            end else begin
                                add_read(bank_address(bank, pattern_channels[c], half), patterns[word_count % 4], OKAY,
                                         $sformatf("BANK %0d channel %0d half %0d pattern", bank, pattern_channels[c],
                                                   half));
                            end
                            word_count++;
                        end
                    end
                end
                foreach (pattern_indices[g]) begin
                    if (read_back == 0) begin
                        add_write(grid_address(pattern_indices[g]), patterns[word_count % 4], 4'hF, OKAY, "GRID pattern");
                    end else begin
                        add_read(grid_address(pattern_indices[g]), patterns[word_count % 4], OKAY,
                                 $sformatf("GRID[%0d] pattern", pattern_indices[g]));
                    end
                    word_count++;
                end
            end
        end
        foreach (pattern_channels[c]) begin
            for (int bank = 0; bank < 8; bank++) begin
                for (int half = 0; half < 2; half++) begin
                    add_write(bank_address(bank, pattern_channels[c], half), config_bank(bank, pattern_channels[c], half),
                              4'hF, OKAY, "BANK restore");
                    add_read(bank_address(bank, pattern_channels[c], half), config_bank(bank, pattern_channels[c], half),
                             OKAY, $sformatf("BANK %0d channel %0d half %0d restored", bank, pattern_channels[c], half));
                end
            end
        end
        foreach (pattern_indices[g]) begin
            add_write(grid_address(pattern_indices[g]), config_grid(pattern_indices[g]), 4'hF, OKAY, "GRID restore");
            add_read(grid_address(pattern_indices[g]), config_grid(pattern_indices[g]), OKAY,
                     $sformatf("GRID[%0d] restored", pattern_indices[g]));
        end

        strobes = {4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b0000, 4'b0110};
        for (int i = 0; i < strobes.size(); i++) begin
            old_value = 32'h0F1E_2D3C ^ (32'h1111_1111 * i);
            pattern = ~old_value;
            add_write(grid_address(37 + i), old_value, 4'hF, OKAY, "GRID full write");
            add_write(grid_address(37 + i), pattern, strobes[i], OKAY, "GRID strobed write");
            add_read(grid_address(37 + i), merge_bytes(old_value, pattern, strobes[i]), OKAY,
                     $sformatf("GRID[%0d] after strobe %b", 37 + i, strobes[i]));
        end
        for (int bank = 0; bank < 8; bank++) begin
            for (int half = 0; half < 2; half++) begin
                add_write(bank_address(bank, SPARE_CHANNEL, half), {4'(bank), 4'(half), 24'h5A_C3E1}, 4'hF, OKAY,
                          "BANK full write");
            end
            for (int half = 0; half < 2; half++) begin
                old_value = {4'(bank), 4'(half), 24'h5A_C3E1};
                pattern = 32'h9696_9696 ^ (32'h0101_0101 * bank);
                add_write(bank_address(bank, SPARE_CHANNEL, half), pattern, strobes[(2 * bank + half) % 10], OKAY,
                          "BANK strobed write");
                add_read(bank_address(bank, SPARE_CHANNEL, half), merge_bytes(old_value, pattern, strobes[(2 * bank + half) % 10]),
                         OKAY, $sformatf("BANK %0d channel %0d half %0d after strobe %b", bank, SPARE_CHANNEL, half,
                                         strobes[(2 * bank + half) % 10]));
            end
        end
        for (int i = 0; i < strobes.size(); i++) begin
            add_write(grid_address(37 + i), config_grid(37 + i), 4'hF, OKAY, "GRID restore");
        end
        run_script();

        // A write and a read presented together, the write performed first
        axi_jitter = 1'b0;
        add_together(ADDR_WATER_MAX, 32'h0000_7E57, 4'hF, ADDR_WATER_MAX, 32'h0000_7E57, "WATER_MAX write and read together");
        add_together(mu_w_address(2), 32'h0000_2BAD, 4'hF, mu_i_address(2), config_mu_i(2), "MU_W[2] write with MU_I[2] read");
        add_read(mu_w_address(2), 32'h0000_2BAD, OKAY, "MU_W[2] after write with read");
        add_together(grid_address(99), 32'h1234_ABCD, 4'hF, grid_address(99), 32'h1234_ABCD, "GRID[99] write and read together");
        old_value = merge_bytes({4'd5, 4'd1, 24'h5A_C3E1}, 32'h9696_9696 ^ (32'h0101_0101 * 5), strobes[1]);
        add_together(bank_address(5, SPARE_CHANNEL, 1), 32'hC001_D00D, 4'b0110, bank_address(5, SPARE_CHANNEL, 1),
                     merge_bytes(old_value, 32'hC001_D00D, 4'b0110), "BANK 5 write and read together");
        run_script();
        axi_jitter = 1'b1;
        add_write(grid_address(99), config_grid(99), 4'hF, OKAY, "GRID restore");
        add_model_registers();

        // While enabled, model registers and memories refuse access and register reads still work
        channel = int'(rays[0].ray[56:48]);
        add_enable(1'b1);
        add_write(ADDR_MU_W, 32'h0000_0BAD, 4'hF, SLVERR, "MU_W[0] write while enabled");
        add_write(mu_i_address(15), 32'h0000_0BAD, 4'hF, SLVERR, "MU_I[15] write while enabled");
        add_write(ADDR_WATER_MAX, 32'h0000_0BAD, 4'hF, SLVERR, "WATER_MAX write while enabled");
        add_write(ADDR_IODINE_MAX, 32'h0000_0BAD, 4'hF, SLVERR, "IODINE_MAX write while enabled");
        add_read(ADDR_GRID, 32'd0, SLVERR, "GRID read while enabled");
        add_read(bank_address(3, channel, 1), 32'd0, SLVERR, "BANK read while enabled");
        add_write(grid_address(5), ~config_grid(5), 4'hF, SLVERR, "GRID write while enabled");
        add_write(bank_address(6, channel, 0), 32'hFFFF_FFFF, 4'hF, SLVERR, "BANK write while enabled");
        add_read(ADDR_CTRL, 32'd1, OKAY, "CTRL read while enabled");
        add_read(ADDR_ID, id_expected, OKAY, "ID read while enabled");
        add_read(ADDR_STATUS, 32'd1 << STATUS_AXI_ERROR, OKAY, "STATUS read while enabled");
        add_clear(STATUS_AXI_ERROR);
        add_enable(1'b0);
        add_model_register_checks("model registers after refused writes");
        add_read(grid_address(5), config_grid(5), OKAY, "GRID[5] after refused write");
        add_read(bank_address(6, channel, 0), config_bank(6, channel, 0), OKAY, "BANK after refused write");
        run_script();

        // ENABLE cleared with rays in flight and results held back
        select_rays(rays, 0, 3 * lanes + 4, part);
        feed_mode = FEED_CONTINUOUS;
        ready_mode = READY_LOW;
        offer_rays(part);
        add_enable(1'b1);
        run_script();
        wait_accepted(1, 400, "axi, first ray");
        wait_core(20);
        add_enable(1'b0);
        run_script();
        in_flight_at_disable = flight.size();
        wait_core(300);
        if (flight.size() != in_flight_at_disable) begin
            fail($sformatf("axi: %0d rays in flight after ENABLE was cleared with %0d", flight.size(), in_flight_at_disable));
        end
        add_status(1'b1, in_flight_at_disable, "axi, disabled with rays in flight");
        add_write(mu_w_address(1), 32'h0000_0BAD, 4'hF, SLVERR, "MU_W[1] write while busy");
        add_write(ADDR_IODINE_MAX, 32'h0000_0BAD, 4'hF, SLVERR, "IODINE_MAX write while busy");
        add_read(grid_address(17), 32'd0, SLVERR, "GRID read while busy");
        add_read(bank_address(1, SPARE_CHANNEL, 0), 32'd0, SLVERR, "BANK read while busy");
        add_write(bank_address(0, SPARE_CHANNEL, 0), 32'h0BAD_0BAD, 4'hF, SLVERR, "BANK write while busy");
        add_write(grid_address(17), ~config_grid(17), 4'hF, SLVERR, "GRID write while busy");
        add_clear(STATUS_AXI_ERROR);
        run_script();
        ready_mode = READY_HIGH;
        wait_core(50);
        if (flight.size() != 0) begin
            fail($sformatf("axi: %0d rays still in flight after res_ready rose", flight.size()));
        end
        add_status(1'b0, 0, "axi, disabled and drained");
        add_model_register_checks("model registers after refused writes while busy");
        add_read(grid_address(17), config_grid(17), OKAY, "GRID[17] after refused write while busy");
        add_read(bank_address(0, SPARE_CHANNEL, 0), merge_bytes({4'd0, 4'd0, 24'h5A_C3E1}, 32'h9696_9696, strobes[0]),
                 OKAY, "BANK after refused write while busy");
        add_write(mu_w_address(1), config_mu_w(1), 4'hF, OKAY, "MU_W[1] write when idle");

        // ENABLE cleared during continuous traffic with res_ready high
        add_enable(1'b1);
        run_script();
        wait_idle(3000, "axi, rays held back by ENABLE");
        select_rays(rays, 3 * lanes + 4, 20, part);
        offer_rays(part);
        wait_core(150);
        add_enable(1'b0);
        run_script();
        wait_core(250);
        if (flight.size() != 0) begin
            fail($sformatf("axi: %0d rays in flight 250 cycles after ENABLE was cleared", flight.size()));
        end
        if (offer_queue.size() == 0) begin
            fail("axi: every ray was accepted although ENABLE was cleared");
        end
        add_status(1'b0, 0, "axi, disabled during traffic");
        add_enable(1'b1);
        run_script();
        wait_idle(3000, "axi, after enabling again");
        add_status(1'b0, 0, "axi end");
        run_script();
        axi_jitter = 1'b0;
    endtask

    // Ill-conditioned rays, each followed at once by another ray in its slot
    task automatic test_ill();
        ray_case_t ill_rays [$];
        ray_case_t all_rays [$];
        ray_case_t rays [$];
        ray_case_t part [$];
        int ill_next;
        int other_next;
        watchdog_cycles = 40000;
        read_config("config.hex");
        read_rays("ill", ill_rays);
        read_rays("bench", all_rays);

        // Blocks of 2 * NUM_LANES rays fill every slot once, with ill rays and then ordinary rays
        rays = {};
        ill_next = 0;
        other_next = 40;
        while (ill_next < ill_rays.size()) begin
            for (int i = 0; i < 2 * lanes && ill_next < ill_rays.size(); i++) begin
                rays.push_back(ill_rays[ill_next]);
                ill_next++;
            end
            for (int i = 0; i < 2 * lanes; i++) begin
                rays.push_back(all_rays[other_next]);
                other_next++;
            end
        end
        for (int i = 0; i < 2 * lanes; i++) begin
            rays.push_back(ill_rays[i]);
        end

        // Channels of the ordinary rays of all parts
        select_rays(all_rays, 40, 40 * lanes, part);
        foreach (rays[i]) begin
            part.push_back(rays[i]);
        end
        load_all_for(part);
        add_enable(1'b1);
        run_script();

        clear_measurement();
        run_rays(rays, FEED_CONTINUOUS, READY_HIGH, 60 * rays.size() + 500, "ill");
        check_back_to_back("ill");
        if (STEPPING_B ? !ill_expected : !clamped_expected) begin
            fail("ill: no expected result is ill-conditioned (stepping B) or clamped (base); the case file does not test the case");
        end
        add_status(1'b0, 0, "ill end");
        add_clear(STATUS_ILL);
        add_clear(STATUS_CLAMPED);
        add_status(1'b0, 0, "ill, flags cleared");
        run_script();

        // Ordinary rays alone leave STATUS.ILL_CONDITIONED clear
        select_rays(all_rays, other_next, 4 * lanes, part);
        other_next += 4 * lanes;
        run_rays(part, FEED_CONTINUOUS, READY_HIGH, 60 * part.size() + 500, "ill, ordinary rays");
        if (ill_expected) begin
            fail("ill: an ordinary ray is expected ill-conditioned; the case file does not test the case");
        end
        add_status(1'b0, 0, "ill, ordinary rays after the clear");
        run_script();

        // Ill rays back to back in one slot while the other slot takes ordinary rays, then
        // the reverse: the two ordinary units in the middle move the ill rays to the other slot
        rays = {};
        for (int unit = 0; unit < 13; unit++) begin
            for (int i = 0; i < lanes; i++) begin
                if ((unit < 6) ? (unit % 2 == 0) : (unit % 2 == 1)) begin
                    rays.push_back(ill_rays[ill_next % ill_rays.size()]);
                    ill_next++;
                end else begin
                    rays.push_back(all_rays[other_next]);
                    other_next++;
                end
            end
        end
        clear_measurement();
        run_rays(rays, FEED_CONTINUOUS, READY_HIGH, 60 * rays.size() + 500, "ill, one slot at a time");
        check_back_to_back("ill, one slot at a time");
        if (STEPPING_B ? !ill_expected : !clamped_expected) begin
            fail("ill, one slot at a time: no expected result is ill-conditioned (stepping B) or clamped (base)");
        end

        // STATUS write-one-to-clear bits: byte strobes, zeros, and one bit at a time
        add_read(16'h001C, 32'd0, SLVERR, "ill, unmapped read to set AXI_ERROR");
        add_status(1'b0, 0, "ill, one slot at a time");
        add_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1101, OKAY, "STATUS write of ones without byte 1");
        add_write(ADDR_STATUS, 32'h0000_0000, 4'hF, OKAY, "STATUS write of zeros");
        add_status(1'b0, 0, "ill, STATUS after writes that clear nothing");
        add_clear(STATUS_ILL);
        add_status(1'b0, 0, "ill, ILL_CONDITIONED cleared alone");
        add_clear(STATUS_CLAMPED);
        add_status(1'b0, 0, "ill, CLAMPED cleared alone");
        add_clear(STATUS_AXI_ERROR);
        add_status(1'b0, 0, "ill, AXI_ERROR cleared alone");
        run_script();
    endtask

    task automatic test_edge();
        ray_case_t rays [$];
        watchdog_cycles = 40000;
        read_config("config.hex");
        read_rays("edge", rays);
        load_all_for(rays);
        add_enable(1'b1);
        run_script();
        clear_measurement();
        run_rays(rays, FEED_CONTINUOUS, READY_HIGH, 60 * rays.size() + 500, "edge");
        check_back_to_back("edge");
        add_status(1'b0, 0, "edge end");
        run_script();
    endtask

    task automatic test_clamp();
        ray_case_t rays [$];
        ray_case_t part [$];
        watchdog_cycles = 60000;
        read_config("config_clamp.hex");
        read_rays("clamp", rays);
        load_all_for(rays);
        add_model_register_checks("clamp limits");
        add_enable(1'b1);
        run_script();
        clear_measurement();
        select_rays(rays, 0, 40, part);
        run_rays(part, FEED_CONTINUOUS, READY_HIGH, 60 * part.size() + 500, "clamp");
        check_back_to_back("clamp");
        if (!clamped_expected) begin
            fail("clamp: no expected result is clamped; the case file does not test the limits");
        end
        add_status(1'b0, 0, "clamp");
        add_clear(STATUS_CLAMPED);
        add_status(1'b0, 0, "clamp, CLAMPED cleared");
        run_script();
        select_rays(rays, 40, 40, part);
        run_rays(part, FEED_RANDOM, READY_RANDOM, 400 * part.size(), "clamp, stalls");
        add_status(1'b0, 0, "clamp end");
        run_script();
    endtask

    // Minimum-length resets alone, repeated, in traffic and in each cycle of an AXI transfer
    ray_case_t reset_rays [$];
    int reset_ray_next = 0;

    function automatic void offer_reset_rays(input int count);
        for (int i = 0; i < count; i++) begin
            offer_queue.push_back(reset_rays[reset_ray_next % reset_rays.size()]);
            reset_ray_next++;
        end
    endfunction

    // Called right after rst_n rises: the access starts in the first clk_cfg cycle after the reset,
    // with a ray offered since before the reset
    task automatic recover_after_reset(input int kind, input string what);
        case (kind % 4)
            0: add_read(ADDR_ID, id_expected, OKAY, {what, ": first access, ID read"});
            1: begin
                add_write(ADDR_WATER_MAX, 32'h0000_3C5A, 4'hF, OKAY, {what, ": first access, WATER_MAX write"});
                add_read(ADDR_WATER_MAX, 32'h0000_3C5A, OKAY, {what, ": WATER_MAX after the first access"});
            end
            2: add_read(ADDR_STATUS, 32'd0, OKAY, {what, ": first access, STATUS read"});
            default: begin
                add_write(mu_i_address(6), 32'h0000_0101, 4'hF, OKAY, {what, ": first access, MU_I[6] write"});
                add_read(mu_i_address(6), 32'h0000_0101, OKAY, {what, ": MU_I[6] after the first access"});
            end
        endcase
        add_reset_values(what, kind % 4 == 0 || kind % 4 == 2);
        add_model_registers();
        add_enable(1'b1);
        if (!offer_pending && offer_queue.size() == 0) begin
            offer_reset_rays(1);
        end
        offer_reset_rays(2);
        feed_mode = FEED_CONTINUOUS;
        ready_mode = READY_HIGH;
        run_script();
        wait_idle(3000, {what, ": rays after reset"});
        add_status(1'b0, 0, {what, ": after rays"});
        add_enable(1'b0);
        run_script();
    endtask

    task automatic reset_during_transfer(input int kind, input int offset, input real phase);
        logic [1:0] response;
        logic [31:0] data;
        bit aborted;
        int index;
        index = 40 + (offset % 16);
        fork
            begin
                case (kind)
                    0: axi_write(ADDR_WATER_MAX, 32'h0000_1111 * (offset + 1), 4'hF, response, aborted);
                    1: axi_write(grid_address(index), config_grid(index), 4'hF, response, aborted);
                    2: axi_read(mu_w_address(offset % 16), data, response, aborted);
                    3: axi_read(grid_address(index), data, response, aborted);
                    default: begin
                        enable_may_be_on = 1'b1;
                        axi_write(ADDR_CTRL, 32'd1, 4'hF, response, aborted);
                    end
                endcase
            end
            begin
                @(posedge clk_cfg);
                repeat (offset) @(posedge clk_core);
                #(period_ns * phase);
                rst_n = 1'b0;
                #(period_ns * RESET_MIN_CORE_CYCLES);
                rst_n = 1'b1;
            end
        join

        // A transfer that finished before the reset is answered as usual
        if (!aborted) begin
            if (response !== OKAY) begin
                fail($sformatf("transfer kind %0d finished before the reset with %s", kind, response_name(response)));
            end else if (kind == 2 && data !== config_mu_w(offset % 16)) begin
                fail($sformatf("MU_W[%0d] read before the reset gave %h, expected %h", offset % 16, data,
                               config_mu_w(offset % 16)));
            end else if (kind == 3 && data !== config_grid(index)) begin
                fail($sformatf("GRID[%0d] read before the reset gave %h, expected %h", index, data, config_grid(index)));
            end
        end
    endtask

    task automatic test_reset();
        ray_case_t all_rays [$];
        real phases [4];
        longint start_cycle;
        int transfer_cycles;
        logic [9:0] channel;
        watchdog_cycles = 200000;
        phases = '{0.1, 0.35, 0.6, 0.85};

        // The run began with a minimum-length reset from a random state, then an ID read
        add_reset_values("after the first reset", 1'b1);
        run_script();
        read_config("config.hex");
        read_rays("bench", all_rays);
        reset_rays = {};
        foreach (all_rays[i]) begin
            channel = {1'b0, all_rays[i].ray[56:48]};
            if (channel == 0 || channel == 170 || channel == 341 || channel == 510) begin
                reset_rays.push_back(all_rays[i]);
            end
        end
        load_all_for(reset_rays);

        // Alone, with nothing in flight
        offer_reset_rays(1);
        pulse_reset(phases[0], RESET_MIN_CORE_CYCLES);
        recover_after_reset(0, "reset alone");

        // In traffic, with results held back and then with random gaps and res_ready
        for (int round = 0; round < 4; round++) begin
            feed_mode = (round % 2 == 1) ? FEED_RANDOM : FEED_CONTINUOUS;
            ready_mode = (round == 0) ? READY_LOW : READY_RANDOM;
            offer_reset_rays(12);
            add_enable(1'b1);
            run_script();
            wait_core(round == 0 ? 400 : random_range(0, 30, 300));
            if (round == 0 && flight.size() != 3 * lanes) begin
                fail($sformatf("reset: %0d rays in flight before the reset, expected %0d", flight.size(), 3 * lanes));
            end
            pulse_reset(phases[round], RESET_MIN_CORE_CYCLES);
            offer_queue.delete();
            recover_after_reset(round + 1, $sformatf("reset in traffic, round %0d", round));
        end

        // Repeated, one to four cycles apart
        for (int round = 0; round < 3; round++) begin
            offer_reset_rays(1);
            for (int pulse = 0; pulse < 3; pulse++) begin
                pulse_reset(phases[(round + pulse) % 4], RESET_MIN_CORE_CYCLES);
                if (pulse < 2) begin
                    #(period_ns * (round + pulse + 1));
                end
            end
            recover_after_reset(round + 2, $sformatf("repeated resets, round %0d", round));
        end

        // In each clk_core cycle of an AXI transfer between the clocks
        for (int kind = 0; kind < 5; kind++) begin
            start_cycle = core_cycle;
            case (kind)
                0: add_write(ADDR_WATER_MAX, 32'h0000_FFFF, 4'hF, OKAY, "transfer length, register write");
                1: add_write(grid_address(40), config_grid(40), 4'hF, OKAY, "transfer length, memory write");
                2: add_read(ADDR_MU_W, config_mu_w(0), OKAY, "transfer length, register read");
                3: add_read(grid_address(40), config_grid(40), OKAY, "transfer length, memory read");
                default: add_enable(1'b0);
            endcase
            run_script();
            transfer_cycles = int'(core_cycle - start_cycle) + 2;
            for (int offset = 0; offset <= transfer_cycles; offset++) begin
                offer_reset_rays(1);
                reset_during_transfer(kind, offset, phases[offset % 4]);
                recover_after_reset(offset + kind, $sformatf("reset in cycle %0d of AXI transfer kind %0d", offset, kind));
                if (kind == 1 || kind == 3) begin
                    add_read(grid_address(40 + (offset % 16)), config_grid(40 + (offset % 16)), OKAY,
                             "GRID word written or read when the reset came");
                    run_script();
                end
            end
        end
        add_status(1'b0, 0, "reset end");
        run_script();
    endtask

    // Main sequence
    initial begin : main
        for (int stream = 0; stream < 5; stream++) begin
            random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(stream + 1) * 64'hBF58_476D_1CE4_E5B9);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            for (int stream = 0; stream < 5; stream++) begin
                random_state[stream] = random_state[stream] ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
            end
        end
        $display("test %s, seed %0d, stepping %s", test_name, seed, STEPPING_B ? "B" : "base");

        #0;
        start_run(test_name == "reset" ? RESET_MIN_CORE_CYCLES : 6);
        case (test_name)
            "workload": test_workload();
            "stalls": test_stalls();
            "gaps": test_gaps();
            "axi": test_axi();
            "ill": test_ill();
            "edge": test_edge();
            "clamp": test_clamp();
            "reset": test_reset();
            default: fail($sformatf("unknown test '%s': use +test=workload, stalls, gaps, axi, ill, edge, clamp or reset",
                                    test_name));
        endcase

        wait_core(10);
        if (flight.size() != 0 || offer_queue.size() != 0 || offer_pending) begin
            fail($sformatf("end of test: %0d rays in flight, %0d not offered", flight.size(),
                           offer_queue.size() + int'(offer_pending)));
        end
`ifdef HABU_WHITEBOX_CHECKS
        $display("white-box checks: %0d results compared, %0d with the ungated ill-conditioned flag",
                 whitebox_results, whitebox_flagged);
`endif
        $display("%0d clk_core cycles, %0d errors", core_cycle, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
