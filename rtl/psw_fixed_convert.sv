// ============================================================================
// psw_fixed_convert.sv  FP32 to saturated grid fixed point
// ============================================================================
module psw_fixed_convert (
    input  logic [31:0] value,
    input  logic [7:0]  exponent,
    output logic [25:0] fixed
);

    // Field decode
    logic        sign;
    logic [7:0]  field;
    logic [23:0] mantissa;

    assign sign     = value[31];
    assign field    = value[30:23];
    assign mantissa = {1'b1, value[22:0]};

    // Signed mantissa, doubled
    // The left shift by one covers the largest unsaturated case, so every
    // other case is an arithmetic right shift, which floors exactly.
    logic [24:0] signed_mantissa;
    logic [25:0] doubled;

    assign signed_mantissa = sign ? -{1'b0, mantissa} : {1'b0, mantissa};
    assign doubled         = {signed_mantissa, 1'b0};

    // Right shift amount
    // floor(value * 2^(8 - exponent)) = doubled >>> (143 + exponent - field)
    logic [9:0] amount;
    logic [4:0] shift;
    logic       overflow;

    assign amount   = 10'd143 + {{2{exponent[7]}}, exponent} - {2'b00, field};
    assign overflow = amount[9];
    assign shift    = (amount[8:5] != 4'd0) ? 5'd31 : amount[4:0];

    // Shift and saturate
    logic [25:0] shifted;
    logic [25:0] saturated;

    assign shifted   = $signed(doubled) >>> shift;
    assign saturated = sign ? 26'h2000000 : 26'h1FFFFFF;

    always_comb begin
        if (field == 8'd0) begin
            fixed = 26'd0;
        end else if (field == 8'd255 || overflow) begin
            fixed = saturated;
        end else begin
            fixed = shifted;
        end
    end

endmodule
