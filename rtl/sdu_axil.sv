// AXI4-Lite slave on clk_cfg. Each channel takes one transfer into a holding
// register, and one access at a time is handed to sdu_regs on clk_core as a
// request level with its address, data and strobes held stable until the
// response level rises. The two clocks are synchronous, so the hand-off is a
// set of timed paths with a four-phase handshake and no synchronizer.

module sdu_axil (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_rst_n,
    input  logic         scan_en,

    // write address
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    // byte offset and protection are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  s_axil_awaddr,
    input  logic [2:0]   s_axil_awprot,
    /* verilator lint_on UNUSEDSIGNAL */

    // write data
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,

    // write response
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,

    // read address
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    // byte offset and protection are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  s_axil_araddr,
    input  logic [2:0]   s_axil_arprot,
    /* verilator lint_on UNUSEDSIGNAL */

    // read data
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,

    // hand-off to sdu_regs
    output logic         request_valid,
    output logic         request_write,
    output logic [15:2]  request_address,
    output logic [31:0]  request_wdata,
    output logic [3:0]   request_wstrb,
    input  logic         response_valid,
    input  logic         response_error,
    input  logic [31:0]  response_rdata,
    input  logic         access_busy
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic         interface_reset_n;
    logic         interface_ready;
    logic         write_address_full;
    logic [15:2]  write_address;
    logic         write_data_full;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic         read_address_full;
    logic [15:2]  read_address;
    logic         write_address_accept;
    logic         write_data_accept;
    logic         read_address_accept;
    logic         write_response_accept;
    logic         read_data_accept;
    logic         write_pending;
    logic         read_pending;
    logic         issue_allowed;
    logic         issue_read;
    logic         issue_write;
    logic         request_done;
    logic         issue_enable;
    logic         request_clk;
    logic         read_data_enable;
    logic         read_data_clk;
    logic         reset_gate_enable;

    // Either domain's reset clears this flop at once, so no channel is ready
    // while the logic behind it is in reset. Release of core_rst_n comes from
    // a clk_core flop and is timed against clk_cfg like any crossing path.
    assign interface_reset_n = rst_n & core_rst_n;

    always_ff @(posedge clk or negedge interface_reset_n) begin
        if (!interface_reset_n) begin
            interface_ready <= 1'b0;
        end else begin
            interface_ready <= 1'b1;
        end
    end

    // channel handshakes
    assign s_axil_awready = interface_ready & ~write_address_full;
    assign s_axil_wready = interface_ready & ~write_data_full;
    assign s_axil_arready = interface_ready & ~read_address_full;
    assign write_address_accept = s_axil_awvalid & s_axil_awready;
    assign write_data_accept = s_axil_wvalid & s_axil_wready;
    assign read_address_accept = s_axil_arvalid & s_axil_arready;
    assign write_response_accept = s_axil_bvalid & s_axil_bready;
    assign read_data_accept = s_axil_rvalid & s_axil_rready;

    // holding registers, one transfer per channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
            read_address_full <= 1'b0;
        end else begin
            if (write_address_accept) begin
                write_address_full <= 1'b1;
            end else if (write_response_accept) begin
                write_address_full <= 1'b0;
            end

            if (write_data_accept) begin
                write_data_full <= 1'b1;
            end else if (write_response_accept) begin
                write_data_full <= 1'b0;
            end

            if (read_address_accept) begin
                read_address_full <= 1'b1;
            end else if (read_data_accept) begin
                read_address_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_address_accept) begin
            write_address <= s_axil_awaddr[15:2];
        end

        if (write_data_accept) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end

        if (read_address_accept) begin
            read_address <= s_axil_araddr[15:2];
        end
    end

    // A complete write goes before a read that waits with it. The read then
    // goes before any later write, because a new write address is taken only
    // after this write's response, by which time the read has been issued.
    assign write_pending = write_address_full & write_data_full & ~s_axil_bvalid;
    assign read_pending = read_address_full & ~s_axil_rvalid;
    // An access that lost its request to a clk_cfg reset still runs to its end
    // in sdu_regs, so a new request waits for access_busy rather than for the
    // response level alone.
    assign issue_allowed = interface_ready & ~request_valid & ~access_busy;
    assign issue_write = issue_allowed & write_pending;
    assign issue_read = issue_allowed & read_pending & ~write_pending;
    assign request_done = request_valid & response_valid;

    // request level, held until the response level rises
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (issue_read | issue_write) begin
            request_valid <= 1'b1;
        end else if (request_done) begin
            request_valid <= 1'b0;
        end
    end

    assign issue_enable = issue_read | issue_write;

    sdu_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (issue_enable),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_write <= issue_write;
        request_address <= issue_write ? write_address : read_address;
    end

    // write data stays in its holding register until the response is taken
    assign request_wdata = write_data;
    assign request_wstrb = write_strobe;

    // write response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESP_OKAY;
        end else if (request_done & request_write) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        end else if (write_response_accept) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    // read data
    assign read_data_enable = request_done & ~request_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_rvalid <= 1'b0;
        end else if (read_data_enable) begin
            s_axil_rvalid <= 1'b1;
        end else if (read_data_accept) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    // Open while the reset is asserted, so that a two-state simulation that
    // starts with the reset low applies the reset value at the clock edges
    assign reset_gate_enable = scan_en | ~rst_n;

    sdu_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_data_enable),
        .test_enable (reset_gate_enable),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_rresp <= RESP_OKAY;
            s_axil_rdata <= 32'd0;
        end else begin
            s_axil_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata <= response_rdata;
        end
    end

endmodule
