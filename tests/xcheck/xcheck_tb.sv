// Four-state check that no control output is unknown after reset
module xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime CORE_PERIOD = 8.333ns;
    localparam realtime DRIVE_DELAY = 2ns;
    localparam int RESET_CYCLES = 4;
    localparam int RAYS = 4;
    localparam int BANKS = 8;
    localparam int TIMEOUT_CYCLES = 200;
    localparam int RESULT_TIMEOUT_CYCLES = 400;
    localparam int IDLE_CYCLES = 50;
    localparam logic [31:0] ID_VALUE = 32'h5344_0110;

    // Register map
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_RAY_COUNT = 16'h000C;
    localparam logic [15:0] ADDR_RESULT_COUNT = 16'h0010;
    localparam logic [15:0] ADDR_GRID = 16'h4000;
    localparam logic [15:0] ADDR_BANK = 16'h8000;

    logic clk_core = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_n;
    logic [7:0] scan_out;

    logic ray_valid = 1'b0;
    logic ray_ready;
    logic [63:0] ray_data = 64'd0;
    logic res_valid;
    logic [47:0] res_data;
    logic [95:0] smp_out;

    logic s_axil_awvalid = 1'b0;
    logic s_axil_awready;
    logic [15:0] s_axil_awaddr = 16'd0;
    logic s_axil_wvalid = 1'b0;
    logic s_axil_wready;
    logic [31:0] s_axil_wdata = 32'd0;
    logic [3:0] s_axil_wstrb = 4'd0;
    logic s_axil_bvalid;
    logic [1:0] s_axil_bresp;
    logic s_axil_arvalid = 1'b0;
    logic s_axil_arready;
    logic [15:0] s_axil_araddr = 16'd0;
    logic s_axil_rvalid;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;

    // Idle inputs: functional mode, sample bus 0, results and responses always taken
    habu_sdu dut (
        .clk_core       (clk_core),
        .clk_cfg        (clk_cfg),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .ray_valid      (ray_valid),
        .ray_ready      (ray_ready),
        .ray_data       (ray_data),
        .res_valid      (res_valid),
        .res_ready      (1'b1),
        .res_data       (res_data),
        .smp_in         (96'd0),
        .smp_out        (smp_out),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awprot  (3'd0),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arprot  (3'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp)
    );

    int errors = 0;
    int core_cycle = 0;
    bit checking = 1'b0;
    bit in_reset = 1'b0;
    int results = 0;
    bit memories_loaded = 1'b1;

    // clk_cfg toggles on every rising edge of clk_core, so the rising edges align
    initial begin
        forever begin
            #(CORE_PERIOD / 2);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(CORE_PERIOD / 2);
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        core_cycle++;
    end

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("xcheck: %0t: %s", $realtime, message);
        end
    endfunction

    // Control outputs
    function automatic void check_known(input string when);
        logic [6:0] control;
        control = {ray_ready, res_valid, s_axil_awready, s_axil_wready, s_axil_arready,
                   s_axil_bvalid, s_axil_rvalid};
        if ($isunknown(control)) begin
            fail($sformatf("%s: unknown control output: ray_ready %b res_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                           when, ray_ready, res_valid, s_axil_awready, s_axil_wready, s_axil_arready,
                           s_axil_bvalid, s_axil_rvalid));
        end
        if ($isunknown({s_axil_bresp, s_axil_rresp, scan_out})) begin
            fail($sformatf("%s: unknown response or scan output: bresp %b rresp %b scan_out %b",
                           when, s_axil_bresp, s_axil_rresp, scan_out));
        end
        // Data is known only where the memory words that it comes from were written
        if (memories_loaded && s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) begin
            fail($sformatf("%s: rvalid with unknown rdata %b", when, s_axil_rdata));
        end
        if (memories_loaded && res_valid === 1'b1 && $isunknown(res_data)) begin
            fail($sformatf("%s: res_valid with unknown res_data %b", when, res_data));
        end
    endfunction

    // Checked shortly after every edge of clk_core, which covers every clk_cfg edge
    always @(clk_core) begin
        #(DRIVE_DELAY / 4);
        if (checking) begin
            check_known($sformatf("core cycle %0d", core_cycle));
        end
        if (in_reset && {ray_ready, s_axil_awready, s_axil_wready, s_axil_arready} !== 4'b0000) begin
            fail($sformatf("ready outputs not low in reset: ray_ready %b awready %b wready %b arready %b",
                           ray_ready, s_axil_awready, s_axil_wready, s_axil_arready));
        end
        // The sample bus has no reset; it is known two cycles after start
        if (core_cycle > 2 && $isunknown(smp_out)) begin
            fail($sformatf("core cycle %0d: smp_out unknown", core_cycle));
        end
    end

    // Results leave at once, since res_ready is high
    always @(negedge clk_core) begin
        if (checking && res_valid === 1'b1) begin
            results++;
        end
    end

    typedef enum {AWREADY, ARREADY, BVALID, RVALID} cfg_signal_t;

    function automatic logic cfg_signal(input cfg_signal_t which);
        case (which)
            AWREADY: return s_axil_awready;
            ARREADY: return s_axil_arready;
            BVALID:  return s_axil_bvalid;
            default: return s_axil_rvalid;
        endcase
    endfunction

    // Sampled at the falling edge, so a high level means a transfer at the next rising edge
    task automatic wait_cfg_high(input cfg_signal_t which);
        int waited;
        waited = 0;
        forever begin
            @(negedge clk_cfg);
            if (cfg_signal(which) === 1'b1) begin
                break;
            end
            waited++;
            if (waited > TIMEOUT_CYCLES) begin
                fail($sformatf("time-out waiting for %s", which.name()));
                break;
            end
        end
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        @(posedge clk_cfg);
        #DRIVE_DELAY;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
        wait_cfg_high(ARREADY);
        @(posedge clk_cfg);
        #DRIVE_DELAY;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 16'd0;
        wait_cfg_high(RVALID);
        data = s_axil_rdata;
        response = s_axil_rresp;
        @(posedge clk_cfg);
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        @(posedge clk_cfg);
        #DRIVE_DELAY;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        wait_cfg_high(AWREADY);
        if (s_axil_wready !== 1'b1) begin
            fail("wready not high with awready");
        end
        @(posedge clk_cfg);
        #DRIVE_DELAY;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 16'd0;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wstrb = 4'h0;
        wait_cfg_high(BVALID);
        response = s_axil_bresp;
        @(posedge clk_cfg);
    endtask

    task automatic send_ray(input logic [63:0] data);
        int waited;
        @(posedge clk_core);
        #DRIVE_DELAY;
        ray_valid = 1'b1;
        ray_data = data;
        waited = 0;
        forever begin
            @(negedge clk_core);
            if (ray_ready === 1'b1) begin
                break;
            end
            waited++;
            if (waited > TIMEOUT_CYCLES) begin
                fail("time-out waiting for ray_ready");
                break;
            end
        end
        @(posedge clk_core);
        #DRIVE_DELAY;
        ray_valid = 1'b0;
        ray_data = 64'd0;
    endtask

    // Ray k: tag k+1, channel 37k, top signal 2^-(k+1), bottom 2^-(k+2)
    function automatic logic [63:0] ray_word(input int ray);
        return {7'(ray + 1), 9'(ray * 37), 24'h40_0000 >> ray, 24'h80_0000 >> ray};
    endfunction

    // Grid index {lzc(top), lzc(bottom)} of ray k
    function automatic logic [15:0] grid_address(input int ray);
        return ADDR_GRID + 16'({4'(ray), 4'(ray + 1)} * 4);
    endfunction

    function automatic logic [15:0] bank_address(input int ray, input int bank, input int half);
        return ADDR_BANK + 16'(bank * 16'h1000) + 16'(ray * 37 * 8) + 16'(half * 4);
    endfunction

    task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi_write(address, data, response);
        if (response !== 2'b00) begin
            fail($sformatf("write %h to %h: response %b", data, address, response));
        end
    endtask

    task automatic read_checked(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== 2'b00 || (data & mask) !== (expected & mask)) begin
            fail($sformatf("read %h: %h with response %b, expected %h under mask %h",
                           address, data, response, expected, mask));
        end
    endtask

    initial begin
        string memories;
        int waited;

        $timeformat(-9, 3, " ns", 0);
        if ($value$plusargs("memories=%s", memories)) begin
            memories_loaded = memories != "unknown";
        end

        // Power-up in reset, held for its minimum length
        rst_n = 1'b0;
        in_reset = 1'b1;
        #(RESET_CYCLES * CORE_PERIOD);
        in_reset = 1'b0;
        rst_n = 1'b1;

        // From the first clock edge after the release on
        @(posedge clk_core);
        checking = 1'b1;

        read_checked(ADDR_ID, ID_VALUE, '1);

        // Grid and bank words of the rays, or all memories left unknown
        if (memories_loaded) begin
            for (int ray = 0; ray < RAYS; ray++) begin
                write_checked(grid_address(ray), {16'(16'h0100 + ray), 16'(16'h0400 + ray)});
                for (int bank = 0; bank < BANKS; bank++) begin
                    for (int half = 0; half < 2; half++) begin
                        write_checked(bank_address(ray, bank, half), {16'h1800, 16'h2000 - 16'(bank * 256 + half)});
                    end
                end
            end
            read_checked(grid_address(RAYS - 1), {16'(16'h0100 + RAYS - 1), 16'(16'h0400 + RAYS - 1)}, '1);
            read_checked(bank_address(RAYS - 1, BANKS - 1, 1), {16'h1800, 16'h2000 - 16'((BANKS - 1) * 256 + 1)}, '1);
        end

        // Engine on, a few rays, then status: busy with rays in flight
        write_checked(ADDR_CTRL, 32'd1);
        for (int ray = 0; ray < RAYS; ray++) begin
            send_ray(ray_word(ray));
        end
        read_checked(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);

        // Results, then an idle block
        waited = 0;
        while (results < RAYS && waited < RESULT_TIMEOUT_CYCLES) begin
            @(posedge clk_core);
            waited++;
        end
        if (results != RAYS) begin
            fail($sformatf("%0d results for %0d rays", results, RAYS));
        end
        read_checked(ADDR_STATUS, 32'h0000_0000, 32'h0000_0071);
        read_checked(ADDR_RAY_COUNT, RAYS, '1);
        read_checked(ADDR_RESULT_COUNT, RAYS, '1);
        repeat (IDLE_CYCLES) @(posedge clk_core);
        #DRIVE_DELAY;
        checking = 1'b0;

        if (errors == 0) begin
            $display("XCHECK PASS: outputs known for %0d core cycles after reset, memories %s, %0d rays, %0d results",
                     core_cycle - RESET_CYCLES, memories_loaded ? "loaded" : "unknown", RAYS, results);
            $finish;
        end else begin
            $fatal(1, "XCHECK FAIL: %0d errors", errors);
        end
    end

endmodule
