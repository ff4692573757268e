// ============================================================================
// psw_quantizer.sv  Three-stage position quantizer for one lane
// ============================================================================
module psw_quantizer (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        unit_enable,
    output logic        occupied,
    input  logic        logic_reset,

    input  logic        in_valid,
    input  logic [95:0] in_position,
    input  logic [23:0] in_exponent,
    // Read one cycle after in_valid, while the input unit still holds it
    input  logic [77:0] in_minimum,
    input  logic [2:0]  in_flags,

    output logic        out_valid,
    output logic [63:0] out_word
);

    // ========================================================================
    // Unit clock
    // ========================================================================
    logic unit_clock;

    psw_clock_gate u_gate_unit (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ========================================================================
    // Stage 1: coordinates to fixed point
    // ========================================================================
    logic [77:0] coordinate_fixed;

    for (genvar axis = 0; axis < 3; axis++) begin : g_convert
        psw_fixed_convert u_convert (
            .value    (in_position[32*axis+:32]),
            .exponent (in_exponent[8*axis+:8]),
            .fixed    (coordinate_fixed[26*axis+:26])
        );
    end

    logic        stage1_valid;
    logic [2:0]  stage1_flags;
    logic [77:0] stage1_fixed;
    logic        stage1_load;
    logic        stage1_clock;

    assign stage1_load = in_valid & in_flags[0];

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (in_valid) begin
            stage1_flags <= in_flags;
        end
    end

    psw_clock_gate u_gate_stage1 (
        .clk         (unit_clock),
        .enable      (stage1_load),
        .test_enable (scan_en),
        .gated_clock (stage1_clock)
    );

    always_ff @(posedge stage1_clock) begin
        stage1_fixed <= coordinate_fixed;
    end

    // ========================================================================
    // Stage 2: subtract the minimum
    // ========================================================================
    logic [80:0] difference;

    for (genvar axis = 0; axis < 3; axis++) begin : g_subtract
        assign difference[27*axis+:27] = {stage1_fixed[26*axis+25], stage1_fixed[26*axis+:26]}
                                       - {in_minimum[26*axis+25], in_minimum[26*axis+:26]};
    end

    logic        stage2_valid;
    logic [2:0]  stage2_flags;
    logic [80:0] stage2_difference;
    logic        stage2_load;
    logic        stage2_clock;

    assign stage2_load = stage1_valid & stage1_flags[0];

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (stage1_valid) begin
            stage2_flags <= stage1_flags;
        end
    end

    psw_clock_gate u_gate_stage2 (
        .clk         (unit_clock),
        .enable      (stage2_load),
        .test_enable (scan_en),
        .gated_clock (stage2_clock)
    );

    always_ff @(posedge stage2_clock) begin
        stage2_difference <= difference;
    end

    // ========================================================================
    // Stage 3: round half to even and clamp
    // ========================================================================
    logic [47:0] quantized;

    for (genvar axis = 0; axis < 3; axis++) begin : g_round
        logic [18:0] whole;
        logic [7:0]  fraction;
        logic        round_up;

        assign whole    = stage2_difference[27*axis+8+:19];
        assign fraction = stage2_difference[27*axis+:8];
        assign round_up = fraction[7] & ((fraction[6:0] != 7'd0) | whole[0]);

        // Values at or above 65535 clamp before rounding, so the increment
        // below never carries out of 16 bits.
        always_comb begin
            if (whole[18]) begin
                quantized[16*axis+:16] = 16'd0;
            end else if (whole[17:16] != 2'd0 || whole[15:0] == 16'hFFFF) begin
                quantized[16*axis+:16] = 16'hFFFF;
            end else begin
                quantized[16*axis+:16] = whole[15:0] + {15'd0, round_up};
            end
        end
    end

    logic        stage3_valid;
    logic [2:0]  stage3_flags;
    logic [47:0] stage3_position;
    logic        stage3_load;
    logic        stage3_clock;

    assign stage3_load = stage2_valid & stage2_flags[0];

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (stage2_valid) begin
            stage3_flags <= stage2_flags;
        end
    end

    psw_clock_gate u_gate_stage3 (
        .clk         (unit_clock),
        .enable      (stage3_load),
        .test_enable (scan_en),
        .gated_clock (stage3_clock)
    );

    always_ff @(posedge stage3_clock) begin
        stage3_position <= quantized;
    end

    // Row word
    assign out_valid = stage3_valid;
    assign out_word  = {13'd0, stage3_flags, stage3_position};

    // ========================================================================
    // Occupancy
    // ========================================================================
    assign occupied = stage1_valid | stage2_valid | stage3_valid;

endmodule
