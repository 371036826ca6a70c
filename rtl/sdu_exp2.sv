// Exponential of one bin, 2^-(argument), over lane stages 1 to 4, as a
// mantissa and a shift. The sum of the two argument products (U8.16) splits
// into an integer part and a fraction; the fraction's top five bits read value
// and slope from a table of 32 segments of one octave, and the slope times the
// low eleven bits, rounded, corrects the value. The lane applies the integer
// part as a right shift at its sums, after the multiplies.

module sdu_exp2 (
    input  logic        clk,
    input  logic [22:0] product_w,
    input  logic [22:0] product_i,
    output logic [17:0] mantissa,
    output logic [5:0]  shift
);

    // stage 1
    logic [23:0] argument;
    logic [5:0]  shift_s1;
    logic [4:0]  index_s1;
    logic [10:0] low_s1;

    // stage 2
    logic [17:0] table_value;
    logic [11:0] table_slope;
    logic [17:0] value_s2;
    logic [11:0] slope_s2;
    logic [10:0] low_s2;
    logic [5:0]  shift_s2;

    // stage 3
    logic [22:0] slope_product;
    logic [17:0] value_s3;
    logic [11:0] correction_s3;
    logic [5:0]  shift_s3;

    // Stage 1: attenuation sum, integer and fraction. Shifts of 63 and more
    // clear every addend, so the integer part saturates at 63.
    assign argument = 24'(product_w) + 24'(product_i);

    always_ff @(posedge clk) begin
        if (argument[23:22] != 2'd0) begin
            shift_s1 <= 6'd63;
        end else begin
            shift_s1 <= argument[21:16];
        end
        index_s1 <= argument[15:11];
        low_s1 <= argument[10:0];
    end

    // stage 2: table read, value U1.17
    always_comb begin
        case (index_s1)
            5'd0:   table_value = 18'h20000;
            5'd1:   table_value = 18'h1f507;
            5'd2:   table_value = 18'h1ea4b;
            5'd3:   table_value = 18'h1dfc9;
            5'd4:   table_value = 18'h1d582;
            5'd5:   table_value = 18'h1cb72;
            5'd6:   table_value = 18'h1c19a;
            5'd7:   table_value = 18'h1b7f7;
            5'd8:   table_value = 18'h1ae8a;
            5'd9:   table_value = 18'h1a550;
            5'd10:  table_value = 18'h19c49;
            5'd11:  table_value = 18'h19373;
            5'd12:  table_value = 18'h18ace;
            5'd13:  table_value = 18'h18259;
            5'd14:  table_value = 18'h17a11;
            5'd15:  table_value = 18'h171f7;
            5'd16:  table_value = 18'h16a0a;
            5'd17:  table_value = 18'h16248;
            5'd18:  table_value = 18'h15ab0;
            5'd19:  table_value = 18'h15343;
            5'd20:  table_value = 18'h14bfe;
            5'd21:  table_value = 18'h144e1;
            5'd22:  table_value = 18'h13dea;
            5'd23:  table_value = 18'h1371a;
            5'd24:  table_value = 18'h13070;
            5'd25:  table_value = 18'h129ea;
            5'd26:  table_value = 18'h12388;
            5'd27:  table_value = 18'h11d48;
            5'd28:  table_value = 18'h1172c;
            5'd29:  table_value = 18'h11130;
            5'd30:  table_value = 18'h10b56;
            5'd31:  table_value = 18'h1059b;
            default: table_value = 18'h0;
        endcase
    end

    always_comb begin
        case (index_s1)
            5'd0:   table_slope = 12'haf9;
            5'd1:   table_slope = 12'habc;
            5'd2:   table_slope = 12'ha82;
            5'd3:   table_slope = 12'ha47;
            5'd4:   table_slope = 12'ha10;
            5'd5:   table_slope = 12'h9d8;
            5'd6:   table_slope = 12'h9a3;
            5'd7:   table_slope = 12'h96d;
            5'd8:   table_slope = 12'h93a;
            5'd9:   table_slope = 12'h907;
            5'd10:  table_slope = 12'h8d6;
            5'd11:  table_slope = 12'h8a5;
            5'd12:  table_slope = 12'h875;
            5'd13:  table_slope = 12'h848;
            5'd14:  table_slope = 12'h81a;
            5'd15:  table_slope = 12'h7ed;
            5'd16:  table_slope = 12'h7c2;
            5'd17:  table_slope = 12'h798;
            5'd18:  table_slope = 12'h76d;
            5'd19:  table_slope = 12'h745;
            5'd20:  table_slope = 12'h71d;
            5'd21:  table_slope = 12'h6f7;
            5'd22:  table_slope = 12'h6d0;
            5'd23:  table_slope = 12'h6aa;
            5'd24:  table_slope = 12'h686;
            5'd25:  table_slope = 12'h662;
            5'd26:  table_slope = 12'h640;
            5'd27:  table_slope = 12'h61c;
            5'd28:  table_slope = 12'h5fc;
            5'd29:  table_slope = 12'h5da;
            5'd30:  table_slope = 12'h5bb;
            5'd31:  table_slope = 12'h59b;
            default: table_slope = 12'h0;
        endcase
    end

    always_ff @(posedge clk) begin
        value_s2 <= table_value;
        slope_s2 <= table_slope;
        low_s2 <= low_s1;
        shift_s2 <= shift_s1;
    end

    // stage 3: interpolation multiply, rounded
    assign slope_product = 23'(slope_s2) * 23'(low_s2) + 23'd1024;

    always_ff @(posedge clk) begin
        value_s3 <= value_s2;
        correction_s3 <= 12'(slope_product >> 11);
        shift_s3 <= shift_s2;
    end

    // stage 4: subtract
    always_ff @(posedge clk) begin
        mantissa <= value_s3 - 18'(correction_s3);
        shift <= shift_s3;
    end

endmodule
