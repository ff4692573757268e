// ============================================================================
// psw.sv  Compressed position stream writer, top level
// ============================================================================
module psw #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 vertex_valid,
    output logic                 vertex_ready,
    input  logic [128*LANES-1:0] vertex_data,
    input  logic [15:0]          vertex_side,

    output logic                 index_valid,
    input  logic                 index_ready,
    output logic [127:0]         index_data,

    output logic                 packed_valid,
    input  logic                 packed_ready,
    output logic [255:0]         packed_data,
    output logic                 packed_header,

    input  logic                 scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Read only once the chains are stitched after synthesis
    input  logic [15:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]          scan_out
);

    logic                  port_reset;
    logic                  logic_reset;

    logic                  issue_valid;
    logic                  issue_ready;
    logic                  issue_take;
    logic [LANES-1:0]      issue_mask;
    logic                  issue_first;
    logic                  issue_last;
    logic [LANES-1:0]      issue_segment_start;
    logic [32*LANES-1:0]   issue_index;
    logic [96*LANES-1:0]   issue_position;
    logic [23:0]           quant_exponent;
    logic [77:0]           quant_minimum;

    logic                  header_valid;
    logic                  header_ready;
    logic [255:0]          header_data;

    logic [LANES-1:0]      quant_valid;
    logic [64*LANES-1:0]   quant_word;
    logic [LANES-1:0]      position_valid;
    logic [64*LANES-1:0]   position_data;
    logic                  position_pop;

    logic                  result_valid;
    logic                  result_ready;
    logic                  result_take;
    logic [LANES-1:0]      result_mask;
    logic                  result_first;
    logic                  result_last;
    logic [LANES-1:0]      result_hit;
    logic [14*LANES-1:0]   result_slot;
    logic                  emitter_result_ready;
    logic                  index_result_ready;

    logic                  emit_valid;
    logic                  emit_ready;
    logic [2:0]            emit_count;
    logic [48*LANES-1:0]   emit_position;
    logic                  emit_first;
    logic                  emit_last;

    logic                  record_valid;
    logic                  record_ready;
    logic [2:0]            record_count;
    logic [6*LANES-1:0]    record_length;
    logic [53*LANES-1:0]   record_bits;
    logic                  record_first;
    logic                  record_last;

    logic                  word_valid;
    logic                  word_ready;
    logic [255:0]          word_data;
    logic                  word_header;

    logic                  input_occupied;
    logic [LANES-1:0]      quantizer_occupied;
    logic [LANES-1:0]      position_occupied;
    logic                  hash_occupied;
    logic                  index_occupied;
    logic                  emitter_occupied;
    logic                  delta_occupied;
    logic                  packer_occupied;
    logic                  stage_occupied;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    psw_sync u_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .port_reset  (port_reset),
        .logic_reset (logic_reset)
    );

    // ------------------------------------------------------------------------
    // Unit clock enables
    // ------------------------------------------------------------------------
    // Each unit clock is enabled one cycle ahead from a flop on the free
    // clock, so the enable reaches its gate straight from a register. A unit
    // wakes for any reset edge, for its own held work, and for work held in
    // the units that can send it a transfer within the next two edges.
    logic             in_reset;
    logic             input_wake;
    logic [LANES-1:0] lane_wake;
    logic             hash_wake;
    logic             index_wake;
    logic             emitter_wake;
    logic             packer_wake;
    logic             stage_wake;

    logic             input_awake;
    logic [LANES-1:0] lane_awake;
    logic             hash_awake;
    logic             index_awake;
    logic             emitter_awake;
    logic             packer_awake;
    logic             stage_awake;

    assign in_reset = port_reset | logic_reset;

    // A beat offered on the pins is taken on the free clock and counted at
    // the next edge, which is the first one that needs the unit clock.
    assign input_wake = in_reset | input_occupied | vertex_valid;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_wake
        assign lane_wake[lane] = in_reset | quantizer_occupied[lane] | position_occupied[lane] | input_occupied;
    end

    assign hash_wake    = in_reset | hash_occupied | input_occupied;
    assign index_wake   = in_reset | index_occupied | hash_occupied;
    assign emitter_wake = in_reset | emitter_occupied | delta_occupied | hash_occupied;
    assign packer_wake  = in_reset | packer_occupied | delta_occupied;
    assign stage_wake   = in_reset | stage_occupied | packer_occupied;

    always_ff @(posedge clk) begin
        input_awake   <= input_wake;
        lane_awake    <= lane_wake;
        hash_awake    <= hash_wake;
        index_awake   <= index_wake;
        emitter_awake <= emitter_wake;
        packer_awake  <= packer_wake;
        stage_awake   <= stage_wake;
    end

    // ------------------------------------------------------------------------
    // Input and quantizers
    // ------------------------------------------------------------------------
    psw_input #(.LANES(LANES)) u_input (
        .clk                 (clk),
        .scan_en             (scan_en),
        .unit_enable         (input_awake),
        .occupied            (input_occupied),
        .port_reset          (port_reset),
        .logic_reset         (logic_reset),
        .vertex_valid        (vertex_valid),
        .vertex_ready        (vertex_ready),
        .vertex_data         (vertex_data),
        .vertex_side         (vertex_side),
        .issue_valid         (issue_valid),
        .issue_ready         (issue_ready),
        .issue_mask          (issue_mask),
        .issue_first         (issue_first),
        .issue_last          (issue_last),
        .issue_segment_start (issue_segment_start),
        .issue_index         (issue_index),
        .issue_position      (issue_position),
        .quant_exponent      (quant_exponent),
        .quant_minimum       (quant_minimum),
        .header_valid        (header_valid),
        .header_ready        (header_ready),
        .header_data         (header_data),
        .position_pop        (position_pop)
    );

    assign issue_take = issue_valid & issue_ready;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        psw_quantizer u_quantizer (
            .clk         (clk),
            .scan_en     (scan_en),
            .unit_enable (lane_awake[lane]),
            .occupied    (quantizer_occupied[lane]),
            .logic_reset (logic_reset),
            .in_valid    (issue_take),
            .in_position (issue_position[96*lane+:96]),
            .in_exponent (quant_exponent),
            .in_minimum  (quant_minimum),
            .in_flags    ({issue_last, issue_first, issue_mask[lane]}),
            .out_valid   (quant_valid[lane]),
            .out_word    (quant_word[64*lane+:64])
        );

        psw_position_buffer u_position_buffer (
            .clk         (clk),
            .scan_en     (scan_en),
            .unit_enable (lane_awake[lane]),
            .occupied    (position_occupied[lane]),
            .logic_reset (logic_reset),
            .write_valid (quant_valid[lane]),
            .write_data  (quant_word[64*lane+:64]),
            .read_valid  (position_valid[lane]),
            .read_data   (position_data[64*lane+:64]),
            .read_pop    (position_pop)
        );
    end

    // ------------------------------------------------------------------------
    // Hash unit
    // ------------------------------------------------------------------------
    psw_hash #(.LANES(LANES)) u_hash (
        .clk                 (clk),
        .scan_en             (scan_en),
        .unit_enable         (hash_awake),
        .occupied            (hash_occupied),
        .logic_reset         (logic_reset),
        .issue_valid         (issue_valid),
        .issue_ready         (issue_ready),
        .issue_mask          (issue_mask),
        .issue_first         (issue_first),
        .issue_last          (issue_last),
        .issue_segment_start (issue_segment_start),
        .issue_index         (issue_index),
        .result_valid        (result_valid),
        .result_ready        (result_ready),
        .result_mask         (result_mask),
        .result_first        (result_first),
        .result_last         (result_last),
        .result_hit          (result_hit),
        .result_slot         (result_slot)
    );

    // Result fork: both consumers take the beat in the same cycle
    assign result_ready = emitter_result_ready & index_result_ready;
    assign result_take  = result_valid & result_ready;

    // ------------------------------------------------------------------------
    // Index stream
    // ------------------------------------------------------------------------
    psw_index_builder #(.LANES(LANES)) u_index_builder (
        .clk          (clk),
        .scan_en      (scan_en),
        .unit_enable  (index_awake),
        .occupied     (index_occupied),
        .port_reset   (port_reset),
        .logic_reset  (logic_reset),
        .result_valid (result_take),
        .result_ready (index_result_ready),
        .result_mask  (result_mask),
        .result_last  (result_last),
        .result_hit   (result_hit),
        .result_slot  (result_slot),
        .index_valid  (index_valid),
        .index_ready  (index_ready),
        .index_data   (index_data)
    );

    // ------------------------------------------------------------------------
    // Packed stream
    // ------------------------------------------------------------------------
    psw_emitter #(.LANES(LANES)) u_emitter (
        .clk            (clk),
        .scan_en        (scan_en),
        .unit_enable    (emitter_awake),
        .occupied       (emitter_occupied),
        .logic_reset    (logic_reset),
        .result_valid   (result_take),
        .result_ready   (emitter_result_ready),
        .result_mask    (result_mask),
        .result_first   (result_first),
        .result_last    (result_last),
        .result_hit     (result_hit),
        .result_slot    (result_slot),
        .position_valid (position_valid),
        .position_data  (position_data),
        .position_pop   (position_pop),
        .emit_valid     (emit_valid),
        .emit_ready     (emit_ready),
        .emit_count     (emit_count),
        .emit_position  (emit_position),
        .emit_first     (emit_first),
        .emit_last      (emit_last)
    );

    psw_delta #(.LANES(LANES)) u_delta (
        .clk           (clk),
        .scan_en       (scan_en),
        .unit_enable   (emitter_awake),
        .occupied      (delta_occupied),
        .logic_reset   (logic_reset),
        .emit_valid    (emit_valid),
        .emit_ready    (emit_ready),
        .emit_count    (emit_count),
        .emit_position (emit_position),
        .emit_first    (emit_first),
        .emit_last     (emit_last),
        .record_valid  (record_valid),
        .record_ready  (record_ready),
        .record_count  (record_count),
        .record_length (record_length),
        .record_bits   (record_bits),
        .record_first  (record_first),
        .record_last   (record_last)
    );

    psw_packer #(.LANES(LANES)) u_packer (
        .clk           (clk),
        .scan_en       (scan_en),
        .unit_enable   (packer_awake),
        .occupied      (packer_occupied),
        .logic_reset   (logic_reset),
        .record_valid  (record_valid),
        .record_ready  (record_ready),
        .record_count  (record_count),
        .record_length (record_length),
        .record_bits   (record_bits),
        .record_first  (record_first),
        .record_last   (record_last),
        .header_valid  (header_valid),
        .header_ready  (header_ready),
        .header_data   (header_data),
        .word_valid    (word_valid),
        .word_ready    (word_ready),
        .word_data     (word_data),
        .word_header   (word_header)
    );

    psw_stage_buffer u_stage_buffer (
        .clk           (clk),
        .scan_en       (scan_en),
        .unit_enable   (stage_awake),
        .occupied      (stage_occupied),
        .port_reset    (port_reset),
        .logic_reset   (logic_reset),
        .word_valid    (word_valid),
        .word_ready    (word_ready),
        .word_data     (word_data),
        .word_header   (word_header),
        .packed_valid  (packed_valid),
        .packed_ready  (packed_ready),
        .packed_data   (packed_data),
        .packed_header (packed_header)
    );

endmodule
