// Reset during an AXI4-Lite memory write.
// The memories keep their contents through a reset, except the 32 bits that an AXI write
// writes in the cycle in which reset asserts. The bench loads every word of the grid and of
// the eight spectrum banks of the register map (eight 512x64 SRAMs in habu_sdu, four
// 1024x64 SRAMs in habu_sdu_1k) with its own value, then for a grid write (case A) and a bank
// write (case B) asserts rst_n after the clk_core edge on which the memory request rises and
// before the edge on which the SRAMs sample it. The reset tree reaches registers at different
// times; the bench models the latest case for the request by holding mem_req and mem_write
// of the register block at their values until after that edge, so the reset reaches the
// memory port's select, bank, index and half fields first. After the reset it reads back
// every word and compares it with the loaded value. The written word may hold its old or
// its new value, and every other word must hold its loaded value.
// The define RESET_LOAD_BANKS_1024 names the SRAMs of the four-bank derivative in messages.
module reset_load_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Register map and memory windows
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_GRID = 16'h4000;
    localparam logic [15:0] ADDR_BANK = 16'h8000;
    localparam logic [15:0] ID_PART = 16'h5344;
    localparam logic [1:0] OKAY = 2'b00;

    localparam int GRID_WORDS = 256;
    localparam int BANKS = 8;
    localparam int CHANNELS = 512;
    localparam int BANK_WORDS = BANKS * CHANNELS * 2;
    localparam int WORDS = GRID_WORDS + BANK_WORDS;

    // Minimum reset length of the interface, and the bench's limits
    localparam int RESET_MIN_CORE_CYCLES = 4;
    localparam int AXI_TIMEOUT = 200;
    localparam int REQUEST_TIMEOUT = 100;
    localparam int MISMATCH_LINES = 20;
    localparam longint WATCHDOG_CYCLES = 3000000;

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
    logic res_ready = 1'b1;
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

    // Run settings and counts
    real period_ns = 8.333;
    real drive_delay = 2.0;
    int error_count = 0;
    int mismatch_count = 0;
    int timeout_count = 0;
    longint words_compared = 0;
    longint words_expected = 0;
    longint core_cycle = 0;
    int reset_count = 0;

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

    initial begin : watchdog
        forever begin
            @(posedge clk_core);
            core_cycle++;
            if (core_cycle >= WATCHDOG_CYCLES) begin
                fail($sformatf("watchdog: still running after %0d clk_core cycles", core_cycle));
                finish_run();
            end
        end
    end

    function automatic void fail(input string message);
        error_count++;
        $display("ERROR: %s", message);
    endfunction

    // Memory words, numbered 0 to 255 for GRID[0..255], then bank by bank, channel by channel,
    // half 0 before half 1
    function automatic int word_bank(input int word);
        return (word - GRID_WORDS) / (2 * CHANNELS);
    endfunction

    function automatic int word_channel(input int word);
        return ((word - GRID_WORDS) / 2) % CHANNELS;
    endfunction

    function automatic int word_half(input int word);
        return (word - GRID_WORDS) % 2;
    endfunction

    function automatic int bank_word(input int bank, input int channel, input int half);
        return GRID_WORDS + (bank * CHANNELS + channel) * 2 + half;
    endfunction

    function automatic logic [15:0] word_address(input int word);
        if (word < GRID_WORDS) begin
            return ADDR_GRID + 16'(4 * word);
        end
        return ADDR_BANK + 16'(word_bank(word) * 4096 + word_channel(word) * 8 + word_half(word) * 4);
    endfunction

    // The loaded value: the memory (0 grid, 1 + j bank j) in bits 31:28, the half in bit 27,
    // the grid word or channel in bits 26:18 and a scrambled word number in bits 17:0. No two
    // words hold the same value, and none has bits 31:28 above 8, as the written values do.
    function automatic logic [31:0] loaded_value(input int word);
        logic [3:0] memory;
        logic half;
        logic [8:0] index;
        logic [31:0] scrambled;
        if (word < GRID_WORDS) begin
            memory = 4'd0;
            half = 1'b0;
            index = 9'(word);
        end else begin
            memory = 4'(1 + word_bank(word));
            half = 1'(word_half(word));
            index = 9'(word_channel(word));
        end
        scrambled = 32'(word) * 32'h9E37_79B1;
        return {memory, half, index, scrambled[31:14]};
    endfunction

    function automatic string word_name(input int word);
        if (word < GRID_WORDS) begin
            return $sformatf("GRID[%0d]", word);
        end
        return $sformatf("bank %0d channel %0d half %0d", word_bank(word), word_channel(word), word_half(word));
    endfunction

    // The SRAM instance, word and bits that hold a memory word
    function automatic string sram_name(input int word);
        int bank;
        int half;
        if (word < GRID_WORDS) begin
            return $sformatf("u_input.u_grid_sram word %0d", word);
        end
        bank = word_bank(word);
        half = word_half(word);
`ifdef RESET_LOAD_BANKS_1024
        return $sformatf("u_bankrd_%0d.u_sram word %0d bits %0d:%0d", bank / 2, 2 * word_channel(word) + bank % 2,
                         32 * half + 31, 32 * half);
`else
        return $sformatf("u_bankrd_%0d.u_sram_%0d word %0d bits %0d:%0d", bank / 2, bank % 2, word_channel(word),
                         32 * half + 31, 32 * half);
`endif
    endfunction

    // AXI4-Lite masters drop their valids while in reset
    always @(negedge rst_n) begin
        reset_count++;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
    end

    // AXI4-Lite master: one write at a time, address and data together, bready high.
    // A reset ends the transfer without a response (aborted); no response within
    // AXI_TIMEOUT clk_cfg cycles fails and ends the run.
    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit aborted);
        int reset_mark;
        int waited;
        bit aw_done;
        bit w_done;
        bit b_done;
        reset_mark = reset_count;
        response = 2'b11;
        aborted = 1'b0;
        @(posedge clk_cfg);
        #(drive_delay);
        if (reset_count != reset_mark || rst_n !== 1'b1) begin
            aborted = 1'b1;
            return;
        end
        s_axil_awaddr = address;
        s_axil_awprot = 3'd0;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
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
            if (s_axil_bvalid === 1'b1 && aw_done && w_done) begin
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
            if (!b_done && waited > AXI_TIMEOUT) begin
                timeout_count++;
                fail($sformatf("AXI write of %h to %h: no response after %0d clk_cfg cycles", data, address,
                               AXI_TIMEOUT));
                finish_run();
            end
            #(drive_delay);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (aw_done) begin
                s_axil_awvalid = 1'b0;
            end
            if (w_done) begin
                s_axil_wvalid = 1'b0;
            end
            if (b_done) begin
                s_axil_bready = 1'b0;
            end
        end
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit aborted);
        int reset_mark;
        int waited;
        bit ar_done;
        bit r_done;
        reset_mark = reset_count;
        data = 32'd0;
        response = 2'b11;
        aborted = 1'b0;
        @(posedge clk_cfg);
        #(drive_delay);
        if (reset_count != reset_mark || rst_n !== 1'b1) begin
            aborted = 1'b1;
            return;
        end
        s_axil_araddr = address;
        s_axil_arprot = 3'd0;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        ar_done = 1'b0;
        r_done = 1'b0;
        waited = 0;
        while (!r_done) begin
            @(posedge clk_cfg);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (s_axil_rvalid === 1'b1 && ar_done) begin
                data = s_axil_rdata;
                response = s_axil_rresp;
                r_done = 1'b1;
            end
            if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
                ar_done = 1'b1;
            end
            waited++;
            if (!r_done && waited > AXI_TIMEOUT) begin
                timeout_count++;
                fail($sformatf("AXI read of %h: no response after %0d clk_cfg cycles", address, AXI_TIMEOUT));
                finish_run();
            end
            #(drive_delay);
            if (reset_count != reset_mark) begin
                aborted = 1'b1;
                return;
            end
            if (ar_done) begin
                s_axil_arvalid = 1'b0;
            end
            if (r_done) begin
                s_axil_rready = 1'b0;
            end
        end
    endtask

    // Accesses outside a reset must be answered OKAY
    task automatic write_word(input logic [15:0] address, input logic [31:0] data, input string what);
        logic [1:0] response;
        bit aborted;
        axi_write(address, data, 4'hF, response, aborted);
        if (aborted) begin
            fail($sformatf("%s: write of %h to %h got no response", what, data, address));
        end else if (response !== OKAY) begin
            fail($sformatf("%s: write of %h to %h answered %b", what, data, address, response));
        end
    endtask

    task automatic read_word(input logic [15:0] address, output logic [31:0] data, output bit ok, input string what);
        logic [1:0] response;
        bit aborted;
        axi_read(address, data, response, aborted);
        ok = 1'b0;
        if (aborted) begin
            fail($sformatf("%s: read of %h got no response", what, address));
        end else if (response !== OKAY) begin
            fail($sformatf("%s: read of %h answered %b", what, address, response));
        end else begin
            ok = 1'b1;
        end
    endtask

    task automatic reset_pulse(input int core_cycles);
        @(posedge clk_core);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(period_ns * core_cycles);
        rst_n = 1'b1;
    endtask

    // The block is present, disabled and idle
    task automatic check_idle(input string what);
        logic [31:0] data;
        bit ok;
        read_word(ADDR_ID, data, ok, what);
        if (ok && data[31:16] !== ID_PART) begin
            fail($sformatf("%s: ID reads %h, block code %h expected", what, data, ID_PART));
        end
        read_word(ADDR_CTRL, data, ok, what);
        if (ok && data[0] !== 1'b0) begin
            fail($sformatf("%s: CTRL reads %h, ENABLE 0 expected", what, data));
        end
        read_word(ADDR_STATUS, data, ok, what);
        if (ok && data[0] !== 1'b0) begin
            fail($sformatf("%s: STATUS reads %h, BUSY 0 expected", what, data));
        end
    endtask

    task automatic load_all();
        for (int word = 0; word < WORDS; word++) begin
            write_word(word_address(word), loaded_value(word), "load");
        end
        $display("loaded %0d words: %0d of the grid and %0d bank halves", WORDS, GRID_WORDS, BANK_WORDS);
    endtask

    // Reads back every word. Every word but the exempt one must hold its loaded value. The
    // exempt word (the one being written at the reset, -1 for none) must hold old_value or
    // new_value. Words that differ are written back with their loaded value.
    task automatic compare_all(input string what, input int exempt, input logic [31:0] new_value);
        logic [31:0] data;
        bit ok;
        int mismatches;
        int compared;
        int repair [$];
        mismatches = 0;
        compared = 0;
        repair = {};
        words_expected += WORDS;
        for (int word = 0; word < WORDS; word++) begin
            read_word(word_address(word), data, ok, what);
            if (!ok) begin
                continue;
            end
            words_compared++;
            compared++;
            if (word == exempt) begin
                if (data === loaded_value(word)) begin
                    $display("%s: %s, the word being written, holds its old value %h", what, word_name(word), data);
                end else if (data === new_value) begin
                    $display("%s: %s, the word being written, holds its new value %h", what, word_name(word), data);
                    repair.push_back(word);
                end else begin
                    fail($sformatf("%s: %s (address %h, SRAM %s), the word being written, read %h: neither its old value %h nor the written value %h",
                                   what, word_name(word), word_address(word), sram_name(word), data,
                                   loaded_value(word), new_value));
                    repair.push_back(word);
                end
            end else if (data !== loaded_value(word)) begin
                mismatches++;
                mismatch_count++;
                if (mismatches <= MISMATCH_LINES) begin
                    fail($sformatf("%s: %s (address %h, SRAM %s) read %h, expected %h", what, word_name(word),
                                   word_address(word), sram_name(word), data, loaded_value(word)));
                end else begin
                    error_count++;
                end
                repair.push_back(word);
            end
        end
        $display("%s: %0d words compared, %0d differ from the loaded values%s", what, compared, mismatches,
                 (exempt >= 0) ? $sformatf(" (%s exempt)", word_name(exempt)) : "");
        foreach (repair[i]) begin
            write_word(word_address(repair[i]), loaded_value(repair[i]), {what, ", restore"});
        end
    endtask

    // One case: an AXI write of new_value to the word, with rst_n asserted after the
    // clk_core edge on which mem_req rises and before the SRAMs sample it
    task automatic reset_in_write(input string name, input int word, input logic [31:0] new_value,
                                  input bit sel_grid, input logic [2:0] bank, input logic [8:0] index, input bit half);
        string what;
        logic [1:0] response;
        bit aborted;
        bit seen;
        int waited;
        what = $sformatf("case %s (%s write)", name, word_name(word));
        seen = 1'b0;
        fork
            begin
                axi_write(word_address(word), new_value, 4'hF, response, aborted);
            end
            begin
                // The clk_core edge on which the memory request rises
                waited = 0;
                while (!seen && waited < REQUEST_TIMEOUT) begin
                    @(posedge clk_core);
                    #(period_ns * 0.1);
                    waited++;
                    if (dut.u_regs.mem_req === 1'b1) begin
                        seen = 1'b1;
                    end
                end
                if (!seen) begin
                    fail($sformatf("%s: mem_req did not rise within %0d clk_core cycles", what, REQUEST_TIMEOUT));
                    reset_pulse(RESET_MIN_CORE_CYCLES);
                end else begin
                    if (dut.u_regs.mem_write !== 1'b1 || dut.u_regs.mem_sel_grid !== sel_grid
                            || dut.u_regs.mem_bank !== bank || dut.u_regs.mem_index !== index
                            || dut.u_regs.mem_half !== half) begin
                        fail($sformatf("%s: mem_req rose with mem_write %b mem_sel_grid %b mem_bank %0d mem_index %0d mem_half %b, expected 1 %b %0d %0d %b",
                                       what, dut.u_regs.mem_write, dut.u_regs.mem_sel_grid, dut.u_regs.mem_bank,
                                       dut.u_regs.mem_index, dut.u_regs.mem_half, sel_grid, bank, index, half));
                    end
                    // A quarter period after that edge, mem_req and mem_write are held: the reset
                    // tree reaches them only after the next edge. rst_n falls half a period after
                    // the edge and reaches the other registers at once.
                    #(period_ns * 0.15);
                    force dut.u_regs.mem_req = 1'b1;
                    force dut.u_regs.mem_write = 1'b1;
                    #(period_ns * 0.25);
                    rst_n = 1'b0;
                    // What the SRAMs sample at the next edge
                    #(period_ns * 0.4);
                    $display("%s: at the SRAM clock edge after rst_n fell: mem_req %b mem_write %b mem_sel_grid %b mem_bank %0d mem_index %0d mem_half %b",
                             what, dut.mem_req, dut.mem_write, dut.mem_sel_grid, dut.mem_bank, dut.mem_index, dut.mem_half);
                    if (rst_n !== 1'b0 || dut.mem_req !== 1'b1 || dut.mem_write !== 1'b1) begin
                        fail($sformatf("%s: the memory write is not held at the SRAM clock edge: rst_n %b mem_req %b mem_write %b",
                                       what, rst_n, dut.mem_req, dut.mem_write));
                    end
                    // A quarter period after the edge the reset reaches mem_req, and mem_write
                    // follows its own register again; rst_n stays low for the minimum length
                    #(period_ns * 0.35);
                    force dut.u_regs.mem_req = 1'b0;
                    release dut.u_regs.mem_write;
                    #(period_ns * (RESET_MIN_CORE_CYCLES - 0.75));
                    rst_n = 1'b1;
                    // Its register has loaded its reset value 0 on each clk_core edge since, so
                    // the release leaves it at 0
                    release dut.u_regs.mem_req;
                end
            end
        join
        if (!aborted) begin
            fail($sformatf("%s: the write was answered %b although the reset came before its response", what,
                           response));
        end
        if (dut.u_regs.mem_req !== 1'b0) begin
            fail($sformatf("%s: mem_req is %b after the reset", what, dut.u_regs.mem_req));
        end
        check_idle({what, ", after the reset"});
        compare_all(what, word, new_value);
    endtask

    task automatic finish_run();
        $display("reset-load: %0d of %0d expected words compared, %0d mismatches, %0d AXI time-outs, %0d errors",
                 words_compared, words_expected, mismatch_count, timeout_count, error_count);
        if (words_compared == 0) begin
            error_count++;
            $display("ERROR: no word was compared");
        end
        if (words_compared != words_expected) begin
            error_count++;
            $display("ERROR: %0d words compared, %0d expected", words_compared, words_expected);
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "reset-load: %0d errors", error_count);
        end
    endtask

    // Main sequence
    initial begin : main
        $display("reset-load bench: every word loaded, a reset in each of two memory writes, every word read back");
        #0;
        rst_n = 1'b1;
        #(period_ns * 0.3);
        rst_n = 1'b0;
        #(period_ns * RESET_MIN_CORE_CYCLES);
        rst_n = 1'b1;
        check_idle("start");

        load_all();
        compare_all("after the load", -1, 32'd0);

        // Case A: GRID[5] at 0x4014, with mem_sel_grid 1, mem_bank 4, mem_index 5 and mem_half 0
        reset_in_write("A", 5, 32'hA5A5_A5A3, 1'b1, 3'd4, 9'd5, 1'b0);

        // Case B: bank 7, channel 511, half 1 at 0xFFFC. Its bank, index and half fields are all
        // ones, so that any of their bits cleared moves the write.
        reset_in_write("B", bank_word(7, 511, 1), 32'hC3C3_5A5C, 1'b0, 3'd7, 9'd511, 1'b1);

        finish_run();
    end

endmodule
