// Result FIFO of 3*NUM_LANES entries: a registered head that drives res_valid
// and res_data, and a circular body behind it. A result enters the head at
// once when the head is free and the body is empty, so a ray's result is at
// the port one cycle after the lane presents it. Credits in sdu_input keep
// the FIFO from overflowing, so res_ready low never loses a result.

module sdu_output #(
    parameter int NUM_LANES = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // results from the lanes
    input  logic [NUM_LANES-1:0]     result_valid,
    input  logic [48*NUM_LANES-1:0]  result_data,
    input  logic [NUM_LANES-1:0]     result_ill_raw,

    // result port
    output logic                     res_valid,
    input  logic                     res_ready,
    output logic [47:0]              res_data,

    // events
    output logic                     result_left,
    output logic                     result_clamped,
    output logic                     leaving_ill_raw
);

    localparam int DEPTH = 3 * NUM_LANES;
    localparam int BODY_DEPTH = DEPTH - 1;
    localparam int POINTER_BITS = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1;
    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(BODY_DEPTH - 1);
    localparam logic [2:0] BODY_FULL = 3'(BODY_DEPTH);

    // entry: ungated ill flag and the result word
    logic [48:0]             incoming;
    logic                    incoming_valid;

    logic                    head_valid;
    logic [48:0]             head;
    logic                    head_free;
    logic                    head_from_body;
    logic                    head_from_incoming;

    logic [48:0]             body [BODY_DEPTH];
    logic [48:0]             body_head;
    logic [2:0]              body_count;
    logic                    body_empty;
    logic                    body_push;
    logic                    body_pop;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;

    // Lanes present results in different cycles, so an AND-OR selects one
    always_comb begin
        incoming_valid = |result_valid;
        incoming = 49'd0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            incoming = incoming | ({49{result_valid[lane]}} & {result_ill_raw[lane], result_data[48*lane +: 48]});
        end
    end

    // oldest body entry, AND-OR by the read pointer
    always_comb begin
        body_head = 49'd0;
        for (int entry = 0; entry < BODY_DEPTH; entry++) begin
            body_head = body_head | ({49{read_pointer == POINTER_BITS'(entry)}} & body[entry]);
        end
    end

    // head and body moves
    assign body_empty = body_count == 3'd0;
    assign head_free = ~head_valid | res_ready;
    assign head_from_body = head_free & ~body_empty;
    assign head_from_incoming = head_free & body_empty & incoming_valid;
    assign body_pop = head_from_body;
    assign body_push = incoming_valid & ~head_from_incoming;

    // head register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid & ~res_ready) | ~body_empty | incoming_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (head_from_body) begin
            head <= body_head;
        end else if (head_from_incoming) begin
            head <= incoming;
        end
    end

    // Body entries, each behind its own clock gate. The entry at the write
    // pointer takes every incoming result, also one that goes straight to
    // the head, because that entry is free then: so the enable needs no
    // res_ready from the port.
    for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [48:0] value;

        assign entry_enable = incoming_valid & (write_pointer == POINTER_BITS'(entry));

        sdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= incoming;
        end

        assign body[entry] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            body_count <= 3'd0;
            read_pointer <= '0;
            write_pointer <= '0;
        end else begin
            body_count <= body_count + 3'(body_push) - 3'(body_pop);
            if (body_pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_BITS'(1);
            end
            if (body_push) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_BITS'(1);
            end
        end
    end

    // port and events
    assign res_valid = head_valid;
    assign res_data = head[47:0];
    assign result_left = head_valid & res_ready;
    assign result_clamped = result_left & (head[33] | head[34]);
    assign leaving_ill_raw = head[48];

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    // Checks
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(result_valid))
        else $error("two lanes presented results in one cycle");

    assert property (@(posedge clk) disable iff (!rst_n) !(body_push && !body_pop && body_count == BODY_FULL))
        else $error("result FIFO overflow");
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
