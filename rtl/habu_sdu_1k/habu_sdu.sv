// Top of the four-bank derivative habu_sdu_1k: rtl/habu_sdu.sv with the four
// bank instances built as sdu_bankrd_1k (one 1024x64 SRAM each) and the
// held-set check reading bank j's reads from bank j / 2's one SRAM. It is a
// copy because that check names the bank instances' SRAM wrappers, and the
// released block's file must stay unchanged.

module habu_sdu #(
    parameter int NUM_LANES = 1
) (
    // clocks, reset, test
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    // scan chains are stitched into the netlist after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    // ray input
    input  logic         ray_valid,
    output logic         ray_ready,
    input  logic [63:0]  ray_data,

    // results
    output logic         res_valid,
    input  logic         res_ready,
    output logic [47:0]  res_data,

    // sample pass-through
    input  logic [95:0]  smp_in,
    output logic [95:0]  smp_out,

    // AXI4-Lite
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [15:0]  s_axil_awaddr,
    input  logic [2:0]   s_axil_awprot,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [15:0]  s_axil_araddr,
    input  logic [2:0]   s_axil_arprot,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp
);

    localparam int SLOTS = 2 * NUM_LANES;

    // resets
    logic                      core_rst_n;
    logic                      cfg_rst_n;

    // stepping
    logic                      stepping_b;

    // AXI hand-off
    logic                      request_valid;
    logic                      request_write;
    logic [15:2]               request_address;
    logic [31:0]               request_wdata;
    logic [3:0]                request_wstrb;
    logic                      response_valid;
    logic                      response_error;
    logic [31:0]               response_rdata;
    logic                      access_busy;

    // model and control
    logic                      ctrl_enable;
    logic [15:0]               water_max;
    logic [15:0]               iodine_max;

    // bin coefficients
    logic [4*NUM_LANES-1:0]    coef_bin;
    logic [16*NUM_LANES-1:0]   coef_operand_w;
    logic [16*NUM_LANES-1:0]   coef_operand_i;
    logic [16*NUM_LANES-1:0]   coef_stage5_w;
    logic [16*NUM_LANES-1:0]   coef_stage5_i;

    // engine events
    logic                      engine_busy;
    logic [2:0]                engine_in_flight;
    logic                      ray_accepted;
    logic                      result_left;
    logic                      result_clamped;
    logic                      result_ill_raw;

    // memory port
    logic                      mem_req;
    logic                      mem_write;
    logic                      mem_sel_grid;
    logic [2:0]                mem_bank;
    logic [8:0]                mem_index;
    logic                      mem_half;
    logic [31:0]               mem_wdata;
    logic [3:0]                mem_wstrb;
    logic                      mem_rvalid;
    logic [31:0]               mem_rdata;
    logic                      grid_rvalid;
    logic [31:0]               grid_rdata;
    logic [3:0]                bank_rvalid;
    logic [3:0][31:0]          bank_rdata;

    // schedule and start register
    logic [4:0]                window;
    logic [SLOTS-1:0]          slot_valid;
    logic [SLOTS-1:0]          slot_final;
    logic [SLOTS-1:0]          start_slot;
    logic [15:0]               start_tw;
    logic [15:0]               start_ti;
    logic [23:0]               start_m_top;
    logic [23:0]               start_m_bot;
    logic [8:0]                start_channel;
    logic [6:0]                start_tag;

    // banks
    logic [8*NUM_LANES-1:0]    bank_read;
    logic [9*NUM_LANES-1:0]    bank_channel;
    logic [NUM_LANES-1:0]      bank_slot;
    logic [3:0][2*NUM_LANES-1:0] pair_read;
    logic [4*NUM_LANES-1:0]    weight_index;
    logic [NUM_LANES-1:0]      weight_slot;
    logic [3:0][32*NUM_LANES-1:0] pair_weight_word;
    logic [128*NUM_LANES-1:0]  weight_word;

    // solver hand-off and update
    logic [NUM_LANES-1:0]      handoff_valid;
    logic [NUM_LANES-1:0]      handoff_slot;
    logic [37*NUM_LANES-1:0]   handoff_sum_top;
    logic [37*NUM_LANES-1:0]   handoff_sum_bot;
    logic [37*NUM_LANES-1:0]   handoff_jac_top_w;
    logic [37*NUM_LANES-1:0]   handoff_jac_top_i;
    logic [37*NUM_LANES-1:0]   handoff_jac_bot_w;
    logic [37*NUM_LANES-1:0]   handoff_jac_bot_i;
    logic [24*NUM_LANES-1:0]   handoff_m_top;
    logic [24*NUM_LANES-1:0]   handoff_m_bot;
    logic [16*NUM_LANES-1:0]   estimate_tw;
    logic [16*NUM_LANES-1:0]   estimate_ti;
    logic                      upd_valid;
    logic                      upd_lane;
    logic                      upd_slot;
    logic [15:0]               upd_tw;
    logic [15:0]               upd_ti;
    logic                      upd_water_clamped;
    logic                      upd_iodine_clamped;
    logic                      upd_range;

    // results
    logic [NUM_LANES-1:0]      lane_result_valid;
    logic [48*NUM_LANES-1:0]   lane_result_data;
    logic [NUM_LANES-1:0]      lane_result_ill_raw;

    // scan outputs, driven by the stitched chains after placement
    assign scan_out = 8'd0;

    // resets
    sdu_reset_sync u_reset_sync_core (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    sdu_reset_sync u_reset_sync_cfg (
        .clk        (clk_cfg),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (cfg_rst_n)
    );

    // stepping tie
    sdu_stepping_tie u_stepping_tie (
        .stepping_b (stepping_b)
    );

    // sample pass-through
    sdu_smp_pipe u_smp_pipe (
        .clk     (clk_core),
        .smp_in  (smp_in),
        .smp_out (smp_out)
    );

    // AXI4-Lite slave
    sdu_axil u_axil (
        .clk             (clk_cfg),
        .rst_n           (cfg_rst_n),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awprot   (s_axil_awprot),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arprot   (s_axil_arprot),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata),
        .access_busy     (access_busy)
    );

    // registers and memory-load sequencer
    sdu_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .stepping_b       (stepping_b),
        .request_valid    (request_valid),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .request_wstrb    (request_wstrb),
        .response_valid   (response_valid),
        .response_error   (response_error),
        .response_rdata   (response_rdata),
        .access_busy      (access_busy),
        .ctrl_enable      (ctrl_enable),
        .water_max        (water_max),
        .iodine_max       (iodine_max),
        .coef_bin         (coef_bin),
        .coef_operand_w   (coef_operand_w),
        .coef_operand_i   (coef_operand_i),
        .coef_stage5_w    (coef_stage5_w),
        .coef_stage5_i    (coef_stage5_i),
        .engine_busy      (engine_busy),
        .engine_in_flight (engine_in_flight),
        .ray_accepted     (ray_accepted),
        .result_left      (result_left),
        .result_clamped   (result_clamped),
        .result_ill_raw   (result_ill_raw),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_sel_grid     (mem_sel_grid),
        .mem_bank         (mem_bank),
        .mem_index        (mem_index),
        .mem_half         (mem_half),
        .mem_wdata        (mem_wdata),
        .mem_wstrb        (mem_wstrb),
        .mem_rvalid       (mem_rvalid),
        .mem_rdata        (mem_rdata)
    );

    // Memory port read return: only the addressed SRAM answers
    assign mem_rvalid = grid_rvalid | (|bank_rvalid);
    assign mem_rdata = grid_rdata | bank_rdata[0] | bank_rdata[1] | bank_rdata[2] | bank_rdata[3];

    // input stage
    sdu_input #(
        .NUM_LANES (NUM_LANES)
    ) u_input (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .ray_valid        (ray_valid),
        .ray_ready        (ray_ready),
        .ray_data         (ray_data),
        .ctrl_enable      (ctrl_enable),
        .result_left      (result_left),
        .engine_busy      (engine_busy),
        .engine_in_flight (engine_in_flight),
        .ray_accepted     (ray_accepted),
        .window           (window),
        .slot_valid       (slot_valid),
        .slot_final       (slot_final),
        .start_slot       (start_slot),
        .start_tw         (start_tw),
        .start_ti         (start_ti),
        .start_m_top      (start_m_top),
        .start_m_bot      (start_m_bot),
        .start_channel    (start_channel),
        .start_tag        (start_tag),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_sel_grid     (mem_sel_grid),
        .mem_index        (mem_index[7:0]),
        .mem_wdata        (mem_wdata),
        .mem_wstrb        (mem_wstrb),
        .grid_rvalid      (grid_rvalid),
        .grid_rdata       (grid_rdata)
    );

    // lanes
    sdu_lane #(
        .LANE (0)
    ) u_lane_0 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .stepping_b         (stepping_b),
        .window             (window),
        .coef_bin           (coef_bin[3:0]),
        .coef_operand_w     (coef_operand_w[15:0]),
        .coef_operand_i     (coef_operand_i[15:0]),
        .coef_stage5_w      (coef_stage5_w[15:0]),
        .coef_stage5_i      (coef_stage5_i[15:0]),
        .start_slot         (start_slot[1:0]),
        .start_tw           (start_tw),
        .start_ti           (start_ti),
        .start_m_top        (start_m_top),
        .start_m_bot        (start_m_bot),
        .start_channel      (start_channel),
        .start_tag          (start_tag),
        .slot_valid         (slot_valid[1:0]),
        .slot_final         (slot_final[1:0]),
        .bank_read          (bank_read[7:0]),
        .bank_channel       (bank_channel[8:0]),
        .bank_slot          (bank_slot[0]),
        .weight_index       (weight_index[3:0]),
        .weight_slot        (weight_slot[0]),
        .weight_word        (weight_word[127:0]),
        .handoff_valid      (handoff_valid[0]),
        .handoff_slot       (handoff_slot[0]),
        .handoff_sum_top    (handoff_sum_top[36:0]),
        .handoff_sum_bot    (handoff_sum_bot[36:0]),
        .handoff_jac_top_w  (handoff_jac_top_w[36:0]),
        .handoff_jac_top_i  (handoff_jac_top_i[36:0]),
        .handoff_jac_bot_w  (handoff_jac_bot_w[36:0]),
        .handoff_jac_bot_i  (handoff_jac_bot_i[36:0]),
        .handoff_m_top      (handoff_m_top[23:0]),
        .handoff_m_bot      (handoff_m_bot[23:0]),
        .estimate_tw        (estimate_tw[15:0]),
        .estimate_ti        (estimate_ti[15:0]),
        .upd_valid          (upd_valid),
        .upd_lane           (upd_lane),
        .upd_slot           (upd_slot),
        .upd_tw             (upd_tw),
        .upd_ti             (upd_ti),
        .upd_water_clamped  (upd_water_clamped),
        .upd_iodine_clamped (upd_iodine_clamped),
        .upd_range          (upd_range),
        .result_valid       (lane_result_valid[0]),
        .result_data        (lane_result_data[47:0]),
        .result_ill_raw     (lane_result_ill_raw[0])
    );

    if (NUM_LANES > 1) begin : g_lane_1
        sdu_lane #(
            .LANE (1)
        ) u_lane_1 (
            .clk                (clk_core),
            .rst_n              (core_rst_n),
            .scan_en            (scan_en),
            .stepping_b         (stepping_b),
            .window             (window),
            .coef_bin           (coef_bin[7:4]),
            .coef_operand_w     (coef_operand_w[31:16]),
            .coef_operand_i     (coef_operand_i[31:16]),
            .coef_stage5_w      (coef_stage5_w[31:16]),
            .coef_stage5_i      (coef_stage5_i[31:16]),
            .start_slot         (start_slot[3:2]),
            .start_tw           (start_tw),
            .start_ti           (start_ti),
            .start_m_top        (start_m_top),
            .start_m_bot        (start_m_bot),
            .start_channel      (start_channel),
            .start_tag          (start_tag),
            .slot_valid         (slot_valid[3:2]),
            .slot_final         (slot_final[3:2]),
            .bank_read          (bank_read[15:8]),
            .bank_channel       (bank_channel[17:9]),
            .bank_slot          (bank_slot[1]),
            .weight_index       (weight_index[7:4]),
            .weight_slot        (weight_slot[1]),
            .weight_word        (weight_word[255:128]),
            .handoff_valid      (handoff_valid[1]),
            .handoff_slot       (handoff_slot[1]),
            .handoff_sum_top    (handoff_sum_top[73:37]),
            .handoff_sum_bot    (handoff_sum_bot[73:37]),
            .handoff_jac_top_w  (handoff_jac_top_w[73:37]),
            .handoff_jac_top_i  (handoff_jac_top_i[73:37]),
            .handoff_jac_bot_w  (handoff_jac_bot_w[73:37]),
            .handoff_jac_bot_i  (handoff_jac_bot_i[73:37]),
            .handoff_m_top      (handoff_m_top[47:24]),
            .handoff_m_bot      (handoff_m_bot[47:24]),
            .estimate_tw        (estimate_tw[31:16]),
            .estimate_ti        (estimate_ti[31:16]),
            .upd_valid          (upd_valid),
            .upd_lane           (upd_lane),
            .upd_slot           (upd_slot),
            .upd_tw             (upd_tw),
            .upd_ti             (upd_ti),
            .upd_water_clamped  (upd_water_clamped),
            .upd_iodine_clamped (upd_iodine_clamped),
            .upd_range          (upd_range),
            .result_valid       (lane_result_valid[1]),
            .result_data        (lane_result_data[95:48]),
            .result_ill_raw     (lane_result_ill_raw[1])
        );
    end

    // solver
    sdu_solver #(
        .NUM_LANES (NUM_LANES)
    ) u_solver (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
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

    // Weight words by lane: pair p's word for lane l in bits
    // 128l+32p+31:128l+32p
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_weight_word
        for (genvar pair = 0; pair < 4; pair++) begin : g_pair
            assign weight_word[128*lane + 32*pair +: 32] = pair_weight_word[pair][32*lane +: 32];
        end
    end

    // Bank requests by pair, lane l in bits 2l+1:2l of each pair
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair_read
        for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
            assign pair_read[pair][2*lane +: 2] = bank_read[8*lane+2*pair +: 2];
        end
    end

    // spectrum banks
    sdu_bankrd_1k #(
        .PAIR      (0),
        .NUM_LANES (NUM_LANES)
    ) u_bankrd_0 (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .bank_read    (pair_read[0]),
        .bank_channel (bank_channel),
        .bank_slot    (bank_slot),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_sel_grid (mem_sel_grid),
        .mem_bank     (mem_bank),
        .mem_index    (mem_index),
        .mem_half     (mem_half),
        .mem_wdata    (mem_wdata),
        .mem_wstrb    (mem_wstrb),
        .bank_rvalid  (bank_rvalid[0]),
        .bank_rdata   (bank_rdata[0]),
        .weight_index (weight_index),
        .weight_slot  (weight_slot),
        .weight_word  (pair_weight_word[0])
    );

    sdu_bankrd_1k #(
        .PAIR      (1),
        .NUM_LANES (NUM_LANES)
    ) u_bankrd_1 (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .bank_read    (pair_read[1]),
        .bank_channel (bank_channel),
        .bank_slot    (bank_slot),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_sel_grid (mem_sel_grid),
        .mem_bank     (mem_bank),
        .mem_index    (mem_index),
        .mem_half     (mem_half),
        .mem_wdata    (mem_wdata),
        .mem_wstrb    (mem_wstrb),
        .bank_rvalid  (bank_rvalid[1]),
        .bank_rdata   (bank_rdata[1]),
        .weight_index (weight_index),
        .weight_slot  (weight_slot),
        .weight_word  (pair_weight_word[1])
    );

    sdu_bankrd_1k #(
        .PAIR      (2),
        .NUM_LANES (NUM_LANES)
    ) u_bankrd_2 (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .bank_read    (pair_read[2]),
        .bank_channel (bank_channel),
        .bank_slot    (bank_slot),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_sel_grid (mem_sel_grid),
        .mem_bank     (mem_bank),
        .mem_index    (mem_index),
        .mem_half     (mem_half),
        .mem_wdata    (mem_wdata),
        .mem_wstrb    (mem_wstrb),
        .bank_rvalid  (bank_rvalid[2]),
        .bank_rdata   (bank_rdata[2]),
        .weight_index (weight_index),
        .weight_slot  (weight_slot),
        .weight_word  (pair_weight_word[2])
    );

    sdu_bankrd_1k #(
        .PAIR      (3),
        .NUM_LANES (NUM_LANES)
    ) u_bankrd_3 (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .bank_read    (pair_read[3]),
        .bank_channel (bank_channel),
        .bank_slot    (bank_slot),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_sel_grid (mem_sel_grid),
        .mem_bank     (mem_bank),
        .mem_index    (mem_index),
        .mem_half     (mem_half),
        .mem_wdata    (mem_wdata),
        .mem_wstrb    (mem_wstrb),
        .bank_rvalid  (bank_rvalid[3]),
        .bank_rdata   (bank_rdata[3]),
        .weight_index (weight_index),
        .weight_slot  (weight_slot),
        .weight_word  (pair_weight_word[3])
    );

    // result FIFO
    sdu_output #(
        .NUM_LANES (NUM_LANES)
    ) u_output (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .result_valid    (lane_result_valid),
        .result_data     (lane_result_data),
        .result_ill_raw  (lane_result_ill_raw),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_data        (res_data),
        .result_left     (result_left),
        .result_clamped  (result_clamped),
        .leaving_ill_raw (result_ill_raw)
    );

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    // Check of the held sets against a shadow model that takes nothing from
    // the RTL's bank_slot, weight_slot or set enables. Each read of a bank
    // (the lanes' bank_read ports, or a memory-port read) is recorded in the
    // cycle after it from the SRAM wrapper's read data, for the lane and
    // the slot that the lane's phase gives: bank j's read in the cycle of
    // phase lw belongs to slot ((lw - 2j - 2) mod 32) / 16; a memory-port
    // read goes to lane 0, slot 0. Banks 2q and 2q+1 share bank q's SRAM,
    // so both take their read data from it, and its address pins are
    // recorded with the read. In every cycle where a lane's weight bin
    // belongs to a slot that holds a ray (slot ((lw - 4) mod 32) / 16), the
    // word that the four banks return must be that bin's half word in the
    // shadow of the lane's own slot, read at the slot's channel after the
    // slot's ray started, and the SRAM must have been read at the slot's
    // channel and the side that holds the bin.
    logic [7:0][63:0] check_read_data;
    logic [7:0][9:0]  check_address;
    logic [7:0]       check_mem_read;
    int unsigned      check_cycle;

    assign check_read_data = {u_bankrd_3.u_sram.read_data, u_bankrd_3.u_sram.read_data,
                              u_bankrd_2.u_sram.read_data, u_bankrd_2.u_sram.read_data,
                              u_bankrd_1.u_sram.read_data, u_bankrd_1.u_sram.read_data,
                              u_bankrd_0.u_sram.read_data, u_bankrd_0.u_sram.read_data};

    assign check_address = {u_bankrd_3.u_sram.address, u_bankrd_3.u_sram.address,
                            u_bankrd_2.u_sram.address, u_bankrd_2.u_sram.address,
                            u_bankrd_1.u_sram.address, u_bankrd_1.u_sram.address,
                            u_bankrd_0.u_sram.address, u_bankrd_0.u_sram.address};

    for (genvar bank = 0; bank < 8; bank++) begin : g_check_mem
        assign check_mem_read[bank] = mem_req && !mem_write && !mem_sel_grid && (mem_bank == 3'(bank));
    end

    always_ff @(posedge clk_core) begin
        check_cycle <= check_cycle + 1;
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_weight_check
        logic [4:0]   lw;
        logic [7:0]   read_pending;
        logic [7:0]   read_by_lane;
        logic [7:0]   read_slot;
        logic [8:0]   read_channel;
        logic [7:0][9:0] read_address;
        logic [1:0][7:0][63:0] shadow;
        logic [1:0][7:0][8:0]  shadow_channel;
        logic [1:0][7:0][9:0]  shadow_address;
        logic [1:0][7:0]       shadow_from_lane;
        int unsigned  shadow_cycle [2][8];
        int unsigned  ray_start_cycle [2];
        logic [1:0][8:0] ray_channel;
        logic [3:0]   bin;
        logic         bin_slot;
        logic [31:0]  expected;
        logic [31:0]  returned;

        assign lw = window - 5'(8 * lane);
        assign bin = 4'(lw - 5'd4);
        assign bin_slot = 1'((lw - 5'd4) >> 4);
        assign expected = shadow[bin_slot][bin[3:1]][32*bin[0] +: 32];
        assign returned = weight_word[128*lane +: 32] | weight_word[128*lane + 32 +: 32]
                        | weight_word[128*lane + 64 +: 32] | weight_word[128*lane + 96 +: 32];

        always_ff @(posedge clk_core) begin
            if (core_rst_n) begin
                // the reads of this cycle, recorded at the next edge
                for (int bank = 0; bank < 8; bank++) begin
                    read_pending[bank] <= bank_read[8*lane + bank] || (lane == 0 && check_mem_read[bank]);
                    read_by_lane[bank] <= bank_read[8*lane + bank];
                    read_slot[bank] <= bank_read[8*lane + bank] ? 1'((lw - 5'(2 * bank) - 5'd2) >> 4) : 1'b0;
                end
                read_channel <= bank_channel[9*lane +: 9];
                read_address <= check_address;
                for (int bank = 0; bank < 8; bank++) begin
                    if (read_pending[bank]) begin
                        shadow[read_slot[bank]][bank] <= check_read_data[bank];
                        shadow_channel[read_slot[bank]][bank] <= read_channel;
                        shadow_address[read_slot[bank]][bank] <= read_address[bank];
                        shadow_from_lane[read_slot[bank]][bank] <= read_by_lane[bank];
                        shadow_cycle[read_slot[bank]][bank] <= check_cycle;
                    end
                end
                for (int slot = 0; slot < 2; slot++) begin
                    if (start_slot[2*lane + slot]) begin
                        ray_start_cycle[slot] <= check_cycle;
                        ray_channel[slot] <= start_channel;
                    end
                end
                if (slot_valid[2*lane + bin_slot]) begin
                    assert (returned === expected)
                        else $error("lane %0d weight bin %0d of slot %0d: word %h, the slot's read %h", lane, bin,
                                    bin_slot, returned, expected);
                    assert (shadow_from_lane[bin_slot][bin[3:1]] && shadow_channel[bin_slot][bin[3:1]] == ray_channel[bin_slot]
                            && shadow_cycle[bin_slot][bin[3:1]] > ray_start_cycle[bin_slot])
                        else $error("lane %0d weight bin %0d of slot %0d: bank %0d was not read for the slot's ray", lane,
                                    bin, bin_slot, bin[3:1]);
                    assert (shadow_address[bin_slot][bin[3:1]] == {ray_channel[bin_slot], bin[1]})
                        else $error("lane %0d weight bin %0d of slot %0d: bank %0d was read at SRAM address %h, not %h",
                                    lane, bin, bin_slot, bin[3:1], shadow_address[bin_slot][bin[3:1]],
                                    {ray_channel[bin_slot], bin[1]});
                end
            end else begin
                read_pending <= 8'd0;
            end
        end
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
