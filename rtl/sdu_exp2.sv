// Exponential of one bin, 2^-(argument), over lane stages 1 to 4. The sum of
// the two argument products (U8.16) splits into an integer part and a
// fraction; the fraction's top five bits read value and slope from a table of
// 32 segments of one octave, the slope times the low eleven bits corrects the
// value, and the integer part shifts the U1.32 result right.

module sdu_exp2 (
    input  logic        clk,
    input  logic [22:0] product_w,
    input  logic [22:0] product_i,
    output logic [32:0] exponential
);

    // stage 1
    logic [23:0] argument;
    logic [7:0]  shift_s1;
    logic [4:0]  index_s1;
    logic [10:0] low_s1;

    // stage 2
    logic [32:0] table_value;
    logic [26:0] table_slope;
    logic [32:0] value_s2;
    logic [26:0] slope_s2;
    logic [10:0] low_s2;
    logic [7:0]  shift_s2;

    // stage 3
    logic [37:0] slope_product;
    logic [32:0] value_s3;
    logic [26:0] correction_s3;
    logic [7:0]  shift_s3;

    // stage 4
    logic [32:0] mantissa;

    // stage 1: attenuation sum, integer and fraction
    assign argument = 24'(product_w) + 24'(product_i);

    always_ff @(posedge clk) begin
        shift_s1 <= argument[23:16];
        index_s1 <= argument[15:11];
        low_s1 <= argument[10:0];
    end

    // stage 2: table read
    always_comb begin
        case (index_s1)
            5'd0:   table_value = 33'h100000000;
            5'd1:   table_value = 33'h0fa83b2db;
            5'd2:   table_value = 33'h0f5257d15;
            5'd3:   table_value = 33'h0efe4b99c;
            5'd4:   table_value = 33'h0eac0c6e8;
            5'd5:   table_value = 33'h0e5b906e7;
            5'd6:   table_value = 33'h0e0ccdeec;
            5'd7:   table_value = 33'h0dbfbb798;
            5'd8:   table_value = 33'h0d744fccb;
            5'd9:   table_value = 33'h0d2a81d92;
            5'd10:  table_value = 33'h0ce248c15;
            5'd11:  table_value = 33'h0c9b9bd86;
            5'd12:  table_value = 33'h0c5672a11;
            5'd13:  table_value = 33'h0c12c4cca;
            5'd14:  table_value = 33'h0bd08a39f;
            5'd15:  table_value = 33'h0b8fbaf47;
            5'd16:  table_value = 33'h0b504f334;
            5'd17:  table_value = 33'h0b123f582;
            5'd18:  table_value = 33'h0ad583eea;
            5'd19:  table_value = 33'h0a9a15ab5;
            5'd20:  table_value = 33'h0a5fed6aa;
            5'd21:  table_value = 33'h0a2704303;
            5'd22:  table_value = 33'h09ef53261;
            5'd23:  table_value = 33'h09b8d39ba;
            5'd24:  table_value = 33'h09837f052;
            5'd25:  table_value = 33'h094f4efa9;
            5'd26:  table_value = 33'h091c3d374;
            5'd27:  table_value = 33'h08ea4398b;
            5'd28:  table_value = 33'h08b95c1e4;
            5'd29:  table_value = 33'h088980e81;
            5'd30:  table_value = 33'h085aac368;
            5'd31:  table_value = 33'h082cd8699;
            default: table_value = 33'h0;
        endcase
    end

    always_comb begin
        case (index_s1)
            5'd0:   table_slope = 27'h57c4d25;
            5'd1:   table_slope = 27'h55e35c6;
            5'd2:   table_slope = 27'h540c379;
            5'd3:   table_slope = 27'h523f2b4;
            5'd4:   table_slope = 27'h507c001;
            5'd5:   table_slope = 27'h4ec27fb;
            5'd6:   table_slope = 27'h4d12754;
            5'd7:   table_slope = 27'h4b6bacd;
            5'd8:   table_slope = 27'h49cdf39;
            5'd9:   table_slope = 27'h483917d;
            5'd10:  table_slope = 27'h46ace8f;
            5'd11:  table_slope = 27'h4529375;
            5'd12:  table_slope = 27'h43add47;
            5'd13:  table_slope = 27'h423a92b;
            5'd14:  table_slope = 27'h40cf458;
            5'd15:  table_slope = 27'h3f6bc13;
            5'd16:  table_slope = 27'h3e0fdb2;
            5'd17:  table_slope = 27'h3cbb698;
            5'd18:  table_slope = 27'h3b6e435;
            5'd19:  table_slope = 27'h3a2840b;
            5'd20:  table_slope = 27'h38e93a7;
            5'd21:  table_slope = 27'h37b10a2;
            5'd22:  table_slope = 27'h367f8a7;
            5'd23:  table_slope = 27'h3554968;
            5'd24:  table_slope = 27'h34300a9;
            5'd25:  table_slope = 27'h3311c35;
            5'd26:  table_slope = 27'h31f99e9;
            5'd27:  table_slope = 27'h30e77a7;
            5'd28:  table_slope = 27'h2fdb363;
            5'd29:  table_slope = 27'h2ed4b19;
            5'd30:  table_slope = 27'h2dd3ccf;
            5'd31:  table_slope = 27'h2cd8699;
            default: table_slope = 27'h0;
        endcase
    end

    always_ff @(posedge clk) begin
        value_s2 <= table_value;
        slope_s2 <= table_slope;
        low_s2 <= low_s1;
        shift_s2 <= shift_s1;
    end

    // stage 3: interpolation multiply
    assign slope_product = 38'(slope_s2) * 38'(low_s2);

    always_ff @(posedge clk) begin
        value_s3 <= value_s2;
        correction_s3 <= 27'(slope_product >> 11);
        shift_s3 <= shift_s2;
    end

    // stage 4: subtract, shift by the integer part
    assign mantissa = value_s3 - 33'(correction_s3);

    always_ff @(posedge clk) begin
        if (shift_s3 <= 8'd32) begin
            exponential <= mantissa >> shift_s3;
        end else begin
            exponential <= 33'd0;
        end
    end

endmodule
