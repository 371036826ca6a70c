// Scan shift through all eight chains of the layout netlist
module scan_flush_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS = 8;
    // Shift at 25 MHz, both clocks
    localparam realtime PERIOD = 40ns;

    logic shift_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional inputs idle
    logic ray_ready;
    logic res_valid;
    logic [47:0] res_data;
    logic [95:0] smp_out;
    logic s_axil_awready;
    logic s_axil_wready;
    logic s_axil_bvalid;
    logic [1:0] s_axil_bresp;
    logic s_axil_arready;
    logic s_axil_rvalid;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;

    habu_sdu dut (
        .clk_core       (shift_clk),
        .clk_cfg        (shift_clk),
        .rst_n          (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ray_valid      (1'b0),
        .ray_ready      (ray_ready),
        .ray_data       (64'd0),
        .res_valid      (res_valid),
        .res_ready      (1'b0),
        .res_data       (res_data),
        .smp_in         (96'd0),
        .smp_out        (smp_out),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (16'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (16'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp)
    );

    int chain_length [CHAINS];
    int longest;
    int margin;
    int pattern_length;
    int cycles;
    int seed;
    bit sent [CHAINS][$];
    logic seen [CHAINS][$];
    int failures;

    // Chain length that explains what came out, or -1
    function automatic int length_seen(int chain);
        for (int delay = 0; delay < cycles; delay++) begin
            bit fits = 1'b1;
            int compared = 0;
            for (int cycle = delay; cycle < cycles && fits; cycle++) begin
                fits = seen[chain][cycle] === sent[chain][cycle - delay];
                compared++;
            end
            if (fits && compared >= 64) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        // Chain lengths from the stitch report, given by the runner
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length_%0d=%%d", chain);
            if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1) begin
                $fatal(1, "scan_flush: no length for chain %0d", chain);
            end
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 32;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        pattern_length = longest + margin;
        cycles = pattern_length + longest;

        // Pattern bits, and filler after them, drawn for all cycles
        void'($urandom(seed));
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain].push_back(1'($urandom()));
            end
        end

        // Each cycle: apply inputs, read outputs, rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][cycle];
            end
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
            end
            #(PERIOD / 4);
            shift_clk = 1'b1;
            #(PERIOD / 2);
            shift_clk = 1'b0;
        end

        // Bit k of the pattern leaves exactly chain_length cycles after it went in
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int first_wrong;
            wrong = 0;
            first_wrong = -1;
            for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
                if (seen[chain][bit_index + chain_length[chain]] !== sent[chain][bit_index]) begin
                    if (first_wrong < 0) begin
                        first_wrong = bit_index;
                    end
                    wrong++;
                end
            end
            if (wrong == 0) begin
                $display("scan_flush: chain %0d: %0d flops, %0d pattern bits out after %0d cycles",
                         chain, chain_length[chain], pattern_length, chain_length[chain]);
            end else begin
                int seen_length;
                seen_length = length_seen(chain);
                $display("scan_flush: chain %0d: %0d flops, %0d of %0d pattern bits wrong, first bit %0d; %s",
                         chain, chain_length[chain], wrong, pattern_length, first_wrong,
                         seen_length < 0 ? "no chain length explains the output"
                                         : $sformatf("the output fits a chain of %0d flops", seen_length));
                failures++;
            end
        end

        if (failures == 0) begin
            $display("SCAN FLUSH PASS: %0d chains, %0d cycles of %0.0f ns", CHAINS, cycles, PERIOD / 1ns);
            $finish;
        end else begin
            $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
        end
    end

endmodule
