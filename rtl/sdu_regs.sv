// Configuration and status registers and the memory-load sequencer, on clk_core.
// An access from sdu_axil is captured when its request level rises, decoded in
// the next cycle into registered write strobes, read selects and a memory
// request, and performed in the cycle after. The response level and read data
// then stay stable until the request level falls. The bin coefficients leave
// through each lane's bin selects: the lane gives the bin, and the block
// returns that bin's coefficients and those of the bin six before it, so
// that 68 wires a lane (the bin and 64 coefficient bits), not the 512
// coefficient bits, join the block and the lanes.

module sdu_regs #(
    parameter int NUM_LANES = 1
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          stepping_b,

    // hand-off from sdu_axil
    input  logic          request_valid,
    input  logic          request_write,
    input  logic [15:2]   request_address,
    input  logic [31:0]   request_wdata,
    input  logic [3:0]    request_wstrb,
    output logic          response_valid,
    output logic          response_error,
    output logic [31:0]   response_rdata,
    output logic          access_busy,

    // model and control to the engine
    output logic          ctrl_enable,
    output logic [15:0]   water_max,
    output logic [15:0]   iodine_max,

    // bin coefficients to the lanes, lane l in bits 4l+3:4l and 16l+15:16l
    input  logic [4*NUM_LANES-1:0]  coef_bin,
    output logic [16*NUM_LANES-1:0] coef_operand_w,
    output logic [16*NUM_LANES-1:0] coef_operand_i,
    output logic [16*NUM_LANES-1:0] coef_stage5_w,
    output logic [16*NUM_LANES-1:0] coef_stage5_i,

    // engine events
    input  logic          engine_busy,
    input  logic [2:0]    engine_in_flight,
    input  logic          ray_accepted,
    input  logic          result_left,
    input  logic          result_clamped,
    // read only in stepping B
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic          result_ill_raw,
    /* verilator lint_on UNUSEDSIGNAL */

    // memory port to the datapath
    output logic          mem_req,
    output logic          mem_write,
    output logic          mem_sel_grid,
    output logic [2:0]    mem_bank,
    output logic [8:0]    mem_index,
    output logic          mem_half,
    output logic [31:0]   mem_wdata,
    output logic [3:0]    mem_wstrb,
    input  logic          mem_rvalid,
    input  logic [31:0]   mem_rdata
);

    localparam logic [15:0] ID_PART = 16'h5344;
    localparam logic [7:0]  ID_VERSION = 8'h01;
    localparam logic [3:0]  ID_LANES = 4'(NUM_LANES);

    // access stage
    logic          capture;
    logic          access_active;
    logic          access_start;
    logic          access_write;
    logic [15:2]   access_address;
    logic [31:0]   access_data;
    logic [3:0]    access_strobe;
    logic          access_release;

    // address decode
    logic          hit_register_page;
    logic          hit_control_block;
    logic [3:0]    register_offset;
    logic [3:0]    mu_index;
    logic          hit_id;
    logic          hit_ctrl;
    logic          hit_status;
    logic          hit_ray_count;
    logic          hit_result_count;
    logic          hit_water_max;
    logic          hit_iodine_max;
    logic          hit_mu_w;
    logic          hit_mu_i;
    logic          hit_grid;
    logic          hit_bank;
    logic          hit_model;
    logic          hit_memory;
    logic          hit_any;
    logic          engine_idle;
    logic          model_write_allowed;
    logic          memory_issue;
    logic          memory_read_issue;
    logic          decode_error;

    // decode stage registers
    logic          ctrl_write_strobe;
    (* keep *) logic status_write_strobe;
    logic          water_max_write_strobe;
    logic          iodine_max_write_strobe;
    logic          mu_w_write_strobe;
    logic          mu_i_write_strobe;
    logic          id_read_select;
    logic          ctrl_read_select;
    (* keep *) logic status_read_select;
    logic          ray_count_read_select;
    logic          result_count_read_select;
    logic          water_max_read_select;
    logic          iodine_max_read_select;
    logic          mu_w_read_select;
    logic          mu_i_read_select;
    logic [15:0]   mu_read_word;
    logic          mu_read_clk;
    logic          register_execute;
    logic          memory_read_wait;
    logic          access_error;

    // execute and response
    logic          memory_data_valid;
    logic [31:0]   register_read_value;
    logic [31:0]   read_value;
    logic          read_value_enable;
    logic          read_value_clk;
    logic          access_complete;

    // clock gates
    logic          reset_gate_enable;
    logic          access_clk;
    logic          memory_fields_enable;
    logic          memory_fields_clk;
    logic          ray_count_clk;
    logic          response_clk;

    // bin coefficients
    logic [255:0]  mu_w_flat;
    logic [255:0]  mu_i_flat;

    // registers
    logic [31:0]   ray_count;
    logic [31:0]   result_count;
    logic          clamped_sticky;
    logic          clamped_set;
    logic          clamped_clear;
    logic          axi_error_sticky;
    logic          axi_error_set;
    logic          axi_error_clear;
    logic          status_ill_bit;
    logic [31:0]   id_value;
    logic [31:0]   ctrl_value;
    logic [31:0]   status_value;

    // capture the request
    assign capture = request_valid & ~access_active;
    assign access_release = response_valid & ~request_valid;
    assign access_busy = access_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_active <= 1'b0;
            access_start <= 1'b0;
        end else begin
            access_start <= capture;
            if (capture) begin
                access_active <= 1'b1;
            end else if (access_release) begin
                access_active <= 1'b0;
            end
        end
    end

    // The gates of registers with a reset are open while the reset is
    // asserted. A reset that is low from time zero gives a two-state
    // simulation no reset edge, so these registers take their reset value
    // from the clock edges during reset there, as the ungated ones do.
    assign reset_gate_enable = scan_en | ~rst_n;

    sdu_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= request_write;
        access_address <= request_address;
        access_data <= request_wdata;
        access_strobe <= request_wstrb;
    end

    // address decode
    assign hit_register_page = access_address[15:8] == 8'h00;
    assign hit_control_block = hit_register_page & (access_address[7:6] == 2'b00);
    assign register_offset = access_address[5:2];
    assign mu_index = access_address[5:2];
    assign hit_id = hit_control_block & (register_offset == 4'd0);
    assign hit_ctrl = hit_control_block & (register_offset == 4'd1);
    assign hit_status = hit_control_block & (register_offset == 4'd2);
    assign hit_ray_count = hit_control_block & (register_offset == 4'd3);
    assign hit_result_count = hit_control_block & (register_offset == 4'd4);
    assign hit_water_max = hit_control_block & (register_offset == 4'd5);
    assign hit_iodine_max = hit_control_block & (register_offset == 4'd6);
    assign hit_mu_w = hit_register_page & (access_address[7:6] == 2'b01);
    assign hit_mu_i = hit_register_page & (access_address[7:6] == 2'b10);
    assign hit_grid = access_address[15:10] == 6'b010000;
    assign hit_bank = access_address[15];
    assign hit_model = hit_water_max | hit_iodine_max | hit_mu_w | hit_mu_i;
    assign hit_memory = hit_grid | hit_bank;
    assign hit_any = hit_id | hit_ctrl | hit_status | hit_ray_count | hit_result_count | hit_model | hit_memory;

    // model and memories only while disabled and idle
    assign engine_idle = ~ctrl_enable & ~engine_busy;
    assign model_write_allowed = access_write & hit_model & engine_idle;
    assign memory_issue = hit_memory & engine_idle;
    assign memory_read_issue = memory_issue & ~access_write;
    assign decode_error = ~hit_any | (access_write & hit_model & ~engine_idle) | (hit_memory & ~engine_idle);

    // decode stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_write_strobe <= 1'b0;
            status_write_strobe <= 1'b0;
            water_max_write_strobe <= 1'b0;
            iodine_max_write_strobe <= 1'b0;
            mu_w_write_strobe <= 1'b0;
            mu_i_write_strobe <= 1'b0;
            id_read_select <= 1'b0;
            ctrl_read_select <= 1'b0;
            status_read_select <= 1'b0;
            ray_count_read_select <= 1'b0;
            result_count_read_select <= 1'b0;
            water_max_read_select <= 1'b0;
            iodine_max_read_select <= 1'b0;
            mu_w_read_select <= 1'b0;
            mu_i_read_select <= 1'b0;
            register_execute <= 1'b0;
            mem_req <= 1'b0;
        end else begin
            ctrl_write_strobe <= access_start & access_write & hit_ctrl;
            status_write_strobe <= access_start & access_write & hit_status;
            water_max_write_strobe <= access_start & model_write_allowed & hit_water_max;
            iodine_max_write_strobe <= access_start & model_write_allowed & hit_iodine_max;
            mu_w_write_strobe <= access_start & model_write_allowed & hit_mu_w;
            mu_i_write_strobe <= access_start & model_write_allowed & hit_mu_i;
            id_read_select <= access_start & ~access_write & hit_id;
            ctrl_read_select <= access_start & ~access_write & hit_ctrl;
            status_read_select <= access_start & ~access_write & hit_status;
            ray_count_read_select <= access_start & ~access_write & hit_ray_count;
            result_count_read_select <= access_start & ~access_write & hit_result_count;
            water_max_read_select <= access_start & ~access_write & hit_water_max;
            iodine_max_read_select <= access_start & ~access_write & hit_iodine_max;
            mu_w_read_select <= access_start & ~access_write & hit_mu_w;
            mu_i_read_select <= access_start & ~access_write & hit_mu_i;
            register_execute <= access_start & ~memory_read_issue;
            mem_req <= access_start & memory_issue;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_error <= 1'b0;
        end else if (access_start) begin
            access_error <= decode_error;
        end
    end

    // The addressed coefficient, selected in the decode stage beside the read
    // selects, so that the 16-way select of the coefficient registers does
    // not stand in front of read_value. Accesses run one at a time and a
    // write's strobe falls in its own execute stage, so no coefficient
    // changes between a read's decode and execute stages. The register
    // loads only with an access, on a clock gate of its own.
    sdu_clock_gate u_mu_read_gate (
        .clk         (clk),
        .enable      (access_start),
        .test_enable (reset_gate_enable),
        .gated_clk   (mu_read_clk)
    );

    always_ff @(posedge mu_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_read_word <= 16'd0;
        end else begin
            mu_read_word <= hit_mu_i ? mu_i_flat[16*mu_index +: 16] : mu_w_flat[16*mu_index +: 16];
        end
    end

    // Memory port fields, loaded with each memory request. They drive the
    // select, write enable, address and bit mask of every SRAM and have no
    // reset: mem_req qualifies them, so that a reset lowers mem_req alone
    // and leaves the word and half of a write in progress unchanged.
    assign memory_fields_enable = access_start & hit_memory;

    sdu_clock_gate u_memory_fields_gate (
        .clk         (clk),
        .enable      (memory_fields_enable),
        .test_enable (scan_en),
        .gated_clk   (memory_fields_clk)
    );

    always_ff @(posedge memory_fields_clk) begin
        mem_write <= access_write;
        mem_sel_grid <= ~access_address[15];
        mem_bank <= access_address[14:12];
        mem_index <= access_address[15] ? access_address[11:3] : {1'b0, access_address[9:2]};
        mem_half <= access_address[15] & access_address[2];
    end

    assign mem_wdata = access_data;
    assign mem_wstrb = access_strobe;

    // memory read returns a fixed two cycles after mem_req
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_read_wait <= 1'b0;
        end else if (access_start & memory_read_issue) begin
            memory_read_wait <= 1'b1;
        end else if (mem_rvalid) begin
            memory_read_wait <= 1'b0;
        end
    end

    assign memory_data_valid = memory_read_wait & mem_rvalid;

    // control register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
        end else if (ctrl_write_strobe & access_strobe[0]) begin
            ctrl_enable <= access_data[0];
        end
    end

    // Clamp limits and bin coefficients, one clock gate a byte: a byte
    // loads only when it is written
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_water_max
        logic       enable;
        logic       byte_clk;
        logic [7:0] value;

        assign enable = water_max_write_strobe & access_strobe[byte_index];

        sdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (reset_gate_enable),
            .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 8'hFF;
            end else begin
                value <= access_data[8*byte_index +: 8];
            end
        end

        assign water_max[8*byte_index +: 8] = value;
    end

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_iodine_max
        logic       enable;
        logic       byte_clk;
        logic [7:0] value;

        assign enable = iodine_max_write_strobe & access_strobe[byte_index];

        sdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (reset_gate_enable),
            .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 8'hFF;
            end else begin
                value <= access_data[8*byte_index +: 8];
            end
        end

        assign iodine_max[8*byte_index +: 8] = value;
    end

    for (genvar k = 0; k < 16; k++) begin : g_mu_w
        for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte
            logic       enable;
            logic       byte_clk;
            logic [7:0] value;

            assign enable = mu_w_write_strobe & (mu_index == 4'(k)) & access_strobe[byte_index];

            sdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (reset_gate_enable),
                .gated_clk   (byte_clk)
            );

            always_ff @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= access_data[8*byte_index +: 8];
                end
            end

            assign mu_w_flat[16*k + 8*byte_index +: 8] = value;
        end
    end

    for (genvar k = 0; k < 16; k++) begin : g_mu_i
        for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte
            logic       enable;
            logic       byte_clk;
            logic [7:0] value;

            assign enable = mu_i_write_strobe & (mu_index == 4'(k)) & access_strobe[byte_index];

            sdu_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (reset_gate_enable),
                .gated_clk   (byte_clk)
            );

            always_ff @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= access_data[8*byte_index +: 8];
                end
            end

            assign mu_i_flat[16*k + 8*byte_index +: 8] = value;
        end
    end

    // Bin selects of each lane. The lane's operand registers take the bin
    // that it gives, its stage 5 registers the bin six before it, both at
    // the end of the cycle.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_coef_select
        logic [3:0] operand_bin;
        logic [3:0] stage5_bin;

        assign operand_bin = coef_bin[4*lane +: 4];
        assign stage5_bin = operand_bin - 4'd6;
        assign coef_operand_w[16*lane +: 16] = mu_w_flat[16*operand_bin +: 16];
        assign coef_operand_i[16*lane +: 16] = mu_i_flat[16*operand_bin +: 16];
        assign coef_stage5_w[16*lane +: 16] = mu_w_flat[16*stage5_bin +: 16];
        assign coef_stage5_i[16*lane +: 16] = mu_i_flat[16*stage5_bin +: 16];
    end

    // counters
    sdu_clock_gate u_ray_count_gate (
        .clk         (clk),
        .enable      (ray_accepted),
        .test_enable (reset_gate_enable),
        .gated_clk   (ray_count_clk)
    );

    always_ff @(posedge ray_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            ray_count <= 32'd0;
        end else begin
            ray_count <= ray_count + 32'd1;
        end
    end

    // No gate here: result_left comes from res_ready at the east pins in
    // the same cycle, and a gate would put that port path onto a clock gate
    // whose clock runs ahead of the registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_count <= 32'd0;
        end else if (result_left) begin
            result_count <= result_count + 32'd1;
        end
    end

    // Sticky status bits. An event in the cycle of a clearing write is kept.
    assign clamped_set = result_clamped;
    assign clamped_clear = status_write_strobe & access_strobe[1] & access_data[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamped_sticky <= 1'b0;
        end else begin
            clamped_sticky <= clamped_set | (clamped_sticky & ~clamped_clear);
        end
    end

    assign axi_error_set = access_complete & access_error;
    assign axi_error_clear = status_write_strobe & access_strobe[1] & access_data[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_error_sticky <= 1'b0;
        end else begin
            axi_error_sticky <= axi_error_set | (axi_error_sticky & ~axi_error_clear);
        end
    end

    assign status_ill_bit = 1'b0;

    // read values
    assign id_value = {ID_PART, ID_VERSION, ID_LANES, 3'b000, stepping_b};
    assign ctrl_value = {31'd0, ctrl_enable};
    assign status_value = {21'd0, status_ill_bit, axi_error_sticky, clamped_sticky, 1'b0, engine_in_flight, 3'b000, engine_busy};

    // Bit 10 of this AND-OR tree also carries RAY_COUNT, RESULT_COUNT and the
    // model registers, and read_value loads it in each register access's
    // execute stage. Stepping B's STATUS term therefore joins the base
    // netlist in front of read_value[10].
    assign register_read_value = ({32{id_read_select}} & id_value)
                               | ({32{ctrl_read_select}} & ctrl_value)
                               | ({32{status_read_select}} & status_value)
                               | ({32{ray_count_read_select}} & ray_count)
                               | ({32{result_count_read_select}} & result_count)
                               | ({32{water_max_read_select}} & {16'd0, water_max})
                               | ({32{iodine_max_read_select}} & {16'd0, iodine_max})
                               | ({32{mu_w_read_select | mu_i_read_select}} & {16'd0, mu_read_word});

    // execute stage: the read value loads only in a register access's
    // execute stage or with the memory port's read data, the cycles before
    // access_complete, which is the only cycle that reads it
    assign read_value_enable = register_execute | memory_data_valid;

    sdu_clock_gate u_read_value_gate (
        .clk         (clk),
        .enable      (read_value_enable),
        .test_enable (reset_gate_enable),
        .gated_clk   (read_value_clk)
    );

    always_ff @(posedge read_value_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= 32'd0;
        end else begin
            read_value <= register_read_value | ({32{memory_data_valid}} & mem_rdata);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_complete <= 1'b0;
        end else begin
            access_complete <= read_value_enable;
        end
    end

    // response, held until the request level falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else if (access_complete) begin
            response_valid <= 1'b1;
        end else if (access_release) begin
            response_valid <= 1'b0;
        end
    end

    sdu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access_complete),
        .test_enable (reset_gate_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_error <= 1'b0;
            response_rdata <= 32'd0;
        end else begin
            response_error <= access_error;
            response_rdata <= read_value;
        end
    end

endmodule
