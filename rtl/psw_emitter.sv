// ============================================================================
// psw_emitter.sv  Pairs hash results with positions, compacts new vertices
// ============================================================================
module psw_emitter #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  unit_enable,
    output logic                  occupied,
    input  logic                  logic_reset,

    input  logic                  result_valid,
    output logic                  result_ready,
    input  logic [LANES-1:0]      result_mask,
    input  logic                  result_first,
    input  logic                  result_last,
    input  logic [LANES-1:0]      result_hit,
    /* verilator lint_off UNUSEDSIGNAL */
    // Slots and the row flag bits belong to the index path, so they are not read here
    input  logic [14*LANES-1:0]   result_slot,
    input  logic [LANES-1:0]      position_valid,
    input  logic [64*LANES-1:0]   position_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  position_pop,

    output logic                  emit_valid,
    input  logic                  emit_ready,
    output logic [2:0]            emit_count,
    output logic [48*LANES-1:0]   emit_position,
    output logic                  emit_first,
    output logic                  emit_last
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
    logic output_free;
    logic fresh_any;
    logic load;
    logic output_clock;

    assign output_free  = ~emit_valid | emit_ready;
    assign result_ready = (&position_valid) & output_free;
    assign position_pop = result_valid;

    // ------------------------------------------------------------------------
    // Compaction of new vertices
    // ------------------------------------------------------------------------
    logic [LANES-1:0]    fresh;
    logic [2:0]          rank [LANES];
    logic [2:0]          fresh_count;
    logic [48*LANES-1:0] compact_position;

    assign fresh     = result_mask & ~result_hit;
    assign fresh_any = |fresh;

    // Rank of each lane among the new vertices
    always_comb begin
        fresh_count = 3'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            rank[lane] = fresh_count;
            fresh_count = fresh_count + {2'b00, fresh[lane]};
        end
    end

    always_comb begin
        compact_position = '0;
        for (int slot = 0; slot < LANES; slot++) begin
            for (int lane = slot; lane < LANES; lane++) begin
                if (fresh[lane] && rank[lane] == 3'(slot)) begin
                    compact_position[48*slot +: 48] = position_data[64*lane +: 48];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // Beats without new vertices pass only when they carry a draw flag
    assign load = result_valid & (fresh_any | result_first | result_last);

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            emit_valid <= 1'b0;
        end else if (output_free) begin
            emit_valid <= load;
        end
    end

    psw_clock_gate u_gate_output (
        .clk         (unit_clock),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        emit_count    <= fresh_count;
        emit_position <= compact_position;
        emit_first    <= result_first;
        emit_last     <= result_last;
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    assign occupied = emit_valid;

endmodule
