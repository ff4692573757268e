// ============================================================================
// psw_delta.sv  Delta, zigzag and record coder for new vertices
// ============================================================================
module psw_delta #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  unit_enable,
    output logic                  occupied,
    input  logic                  logic_reset,

    input  logic                  emit_valid,
    output logic                  emit_ready,
    input  logic [2:0]            emit_count,
    input  logic [48*LANES-1:0]   emit_position,
    input  logic                  emit_first,
    input  logic                  emit_last,

    output logic                  record_valid,
    input  logic                  record_ready,
    output logic [2:0]            record_count,
    output logic [6*LANES-1:0]    record_length,
    output logic [53*LANES-1:0]   record_bits,
    output logic                  record_first,
    output logic                  record_last
);

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------
    logic unit_clock;

    psw_clock_gate u_gate_unit (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    logic code_valid;
    logic output_free;
    logic take;
    logic advance;

    assign output_free = ~record_valid | record_ready;
    assign emit_ready  = ~code_valid | output_free;
    assign take        = emit_valid & emit_ready;
    assign advance     = code_valid & output_free;

    // ------------------------------------------------------------------------
    // Previous new vertex of the draw
    // ------------------------------------------------------------------------
    logic [47:0] previous;
    logic [47:0] base;
    logic [47:0] newest;
    logic        previous_clock;

    assign base = emit_first ? 48'd0 : previous;

    always_comb begin
        newest = base;
        for (int slot = 0; slot < LANES; slot++) begin
            if (emit_count == 3'(slot + 1)) begin
                newest = emit_position[48*slot +: 48];
            end
        end
    end

    psw_clock_gate u_gate_previous (
        .clk         (unit_clock),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (previous_clock)
    );

    always_ff @(posedge previous_clock) begin
        previous <= newest;
    end

    // ------------------------------------------------------------------------
    // Difference, zigzag and field width
    // ------------------------------------------------------------------------
    logic [48*LANES-1:0] zigzag;
    logic [5*LANES-1:0]  width;

    always_comb begin
        logic [47:0] reference;
        logic [15:0] difference;
        logic [15:0] magnitude;
        zigzag = '0;
        width  = '0;
        for (int slot = 0; slot < LANES; slot++) begin
            if (slot == 0) begin
                reference = base;
            end else begin
                reference = emit_position[48*(slot-1) +: 48];
            end
            for (int axis = 0; axis < 3; axis++) begin
                difference = emit_position[48*slot+16*axis +: 16] - reference[16*axis +: 16];
                zigzag[48*slot+16*axis +: 16] = {difference[14:0], 1'b0} ^ {16{difference[15]}};
            end
            magnitude = zigzag[48*slot +: 16] | zigzag[48*slot+16 +: 16] | zigzag[48*slot+32 +: 16];
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                if (magnitude[bit_index]) begin
                    width[5*slot +: 5] = 5'(bit_index + 1);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Code stage register
    // ------------------------------------------------------------------------
    logic [48*LANES-1:0] code_zigzag;
    logic [5*LANES-1:0]  code_width;
    logic [2:0]          code_count;
    logic                code_first;
    logic                code_last;
    logic                code_clock;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            code_valid <= 1'b0;
        end else if (emit_ready) begin
            code_valid <= emit_valid;
        end
    end

    psw_clock_gate u_gate_code (
        .clk         (unit_clock),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (code_clock)
    );

    always_ff @(posedge code_clock) begin
        code_zigzag <= zigzag;
        code_width  <= width;
        code_count  <= emit_count;
        code_first  <= emit_first;
        code_last   <= emit_last;
    end

    // ------------------------------------------------------------------------
    // Record assembly
    // ------------------------------------------------------------------------
    logic [6*LANES-1:0]  length;
    logic [53*LANES-1:0] bits;

    always_comb begin
        logic [4:0]  field_width;
        logic [5:0]  shift_y;
        logic [5:0]  shift_z;
        logic [52:0] record;
        length = '0;
        bits   = '0;
        for (int slot = 0; slot < LANES; slot++) begin
            field_width = code_width[5*slot +: 5];
            shift_y = 6'd5 + {1'b0, field_width};
            shift_z = shift_y + {1'b0, field_width};
            record = {48'd0, field_width};
            record = record | ({37'd0, code_zigzag[48*slot +: 16]} << 5);
            record = record | ({37'd0, code_zigzag[48*slot+16 +: 16]} << shift_y);
            record = record | ({37'd0, code_zigzag[48*slot+32 +: 16]} << shift_z);
            // Slots past the count are sent as zero length
            if (code_count > 3'(slot)) begin
                length[6*slot +: 6] = shift_z + {1'b0, field_width};
                bits[53*slot +: 53] = record;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    logic output_clock;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            record_valid <= 1'b0;
        end else if (output_free) begin
            record_valid <= code_valid;
        end
    end

    psw_clock_gate u_gate_output (
        .clk         (unit_clock),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        record_count  <= code_count;
        record_length <= length;
        record_bits   <= bits;
        record_first  <= code_first;
        record_last   <= code_last;
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    assign occupied = code_valid | record_valid;

endmodule
