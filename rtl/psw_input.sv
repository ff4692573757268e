// ============================================================================
// psw_input.sv  Vertex input, draw decode and configuration
// ============================================================================
module psw_input #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 unit_enable,
    output logic                 occupied,
    input  logic                 port_reset,
    input  logic                 logic_reset,

    input  logic                 vertex_valid,
    output logic                 vertex_ready,
    input  logic [128*LANES-1:0] vertex_data,
    // Reserved sideband bits are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]          vertex_side,
    // verilator lint_on UNUSEDSIGNAL

    output logic                 issue_valid,
    input  logic                 issue_ready,
    output logic [LANES-1:0]     issue_mask,
    output logic                 issue_first,
    output logic                 issue_last,
    output logic [LANES-1:0]     issue_segment_start,
    output logic [32*LANES-1:0]  issue_index,
    output logic [96*LANES-1:0]  issue_position,

    output logic [23:0]          quant_exponent,
    // Changes one cycle after the configuration, so it also holds for the
    // quantizer stage that follows the issue transfer
    output logic [77:0]          quant_minimum,

    output logic                 header_valid,
    input  logic                 header_ready,
    output logic [255:0]         header_data,

    input  logic                 position_pop
);

    localparam int ENTRY_BITS    = 128*LANES + LANES + 2;
    localparam int HEADER_DEPTH  = 4;
    localparam int POSITION_ROWS = 256;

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
    // Pin registers
    // ========================================================================
    // The two entries are loaded straight from the pins. A beat written at
    // the last edge is counted through transfer_last, so that vertex_valid
    // reaches only the entry clock gates and the transfer flop. These three
    // stay on the free clock, since the unit clock is enabled a cycle ahead
    // and cannot follow a beat offered in this cycle.
    logic                       transfer_last;
    logic                       write_slot_base;
    logic                       write_slot;
    logic                       read_slot;
    logic                       read_slot_data;
    logic [1:0]                 count_base;
    logic [1:0]                 occupancy;
    logic                       take;
    logic [1:0][ENTRY_BITS-1:0] entry_data;
    logic [128*LANES-1:0]       head;
    logic [LANES+1:0]           head_side;

    assign write_slot = write_slot_base ^ transfer_last;
    assign occupancy  = count_base + {1'b0, transfer_last};

    // A lane mask is taken as its run of ones from lane 0
    logic [LANES-1:0] taken_mask;

    always_comb begin
        taken_mask[0] = vertex_side[0];
        for (int lane = 1; lane < LANES; lane++) begin
            taken_mask[lane] = taken_mask[lane-1] & vertex_side[lane];
        end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
        logic                  entry_load;
        logic                  entry_clock;
        logic [ENTRY_BITS-1:0] entry;

        assign entry_load = vertex_valid & vertex_ready & (write_slot == slot[0]);

        psw_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= {vertex_side[5:4], taken_mask, vertex_data};
        end

        assign entry_data[slot] = entry;
    end

    // The wide multiplexer has its own copy of the read slot, to keep its
    // load off the decode path
    assign head_side = entry_data[read_slot][128*LANES+:LANES+2];
    assign head      = entry_data[read_slot_data][128*LANES-1:0];

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            transfer_last <= 1'b0;
        end else begin
            transfer_last <= vertex_valid & vertex_ready;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            write_slot_base <= 1'b0;
            read_slot       <= 1'b0;
            read_slot_data  <= 1'b0;
            count_base      <= 2'd0;
        end else begin
            write_slot_base <= write_slot;
            read_slot       <= read_slot ^ take;
            read_slot_data  <= read_slot ^ take;
            count_base      <= occupancy - {1'b0, take};
        end
    end

    // Ready assumes a beat arrives whenever it was offered, so two entries
    // are enough for one beat per cycle.
    always_ff @(posedge clk) begin
        if (port_reset) begin
            vertex_ready <= 1'b0;
        end else begin
            vertex_ready <= (occupancy - {1'b0, take} + {1'b0, vertex_ready}) <= 2'd1;
        end
    end

    // ========================================================================
    // Sideband and draw decode
    // ========================================================================
    logic [LANES-1:0]   head_mask;
    logic               head_configuration;
    logic               head_end;
    logic               head_empty;
    logic               ignored;
    logic               draw_beat;
    logic               closes_draw;
    logic               opens_draw;
    logic               slot_free;
    logic               credit_available;
    logic               header_room;
    logic               configuration_load;
    logic               issue_load;
    logic               data_load;
    logic               header_push;

    logic               draw_open;
    logic [13:0]        vertex_count;
    logic [13:0]        head_vertices;
    logic [15:0]        draw_number;
    logic [8:0]         credits;
    logic [2:0]         header_count;

    assign head_mask          = head_side[LANES-1:0];
    assign head_configuration = head_side[LANES];
    assign head_end           = head_side[LANES+1];
    assign head_empty         = (head_mask == '0);

    // Beats that reach the hash unit: vertex beats and empty ends of draw
    assign ignored     = ~head_configuration & head_empty & ~head_end;
    assign draw_beat   = ~head_configuration & ~ignored;
    assign closes_draw = head_configuration & draw_open;
    assign opens_draw  = draw_beat & ~draw_open;

    assign slot_free        = ~issue_valid | issue_ready;
    assign credit_available = (credits != 9'd0);
    assign header_room      = (header_count != 3'(HEADER_DEPTH));

    always_comb begin
        if (occupancy == 2'd0) begin
            take = 1'b0;
        end else if (ignored) begin
            take = 1'b1;
        end else if (head_configuration) begin
            take = slot_free & (~draw_open | credit_available);
        end else begin
            take = slot_free & credit_available & (draw_open | header_room);
        end
    end

    assign configuration_load = take & head_configuration;
    assign issue_load         = take & (draw_beat | closes_draw);
    assign data_load          = take & draw_beat & ~head_empty;
    assign header_push        = take & opens_draw;

    always_comb begin
        head_vertices = 14'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            head_vertices = head_vertices + {13'd0, head_mask[lane]};
        end
    end

    // Draw and segment state
    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            draw_open    <= 1'b0;
            vertex_count <= 14'd0;
        end else if (take & draw_beat) begin
            draw_open    <= ~head_end;
            vertex_count <= head_end ? 14'd0 : vertex_count + head_vertices;
        end else if (configuration_load) begin
            draw_open    <= 1'b0;
            vertex_count <= 14'd0;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            draw_number <= 16'd0;
        end else if (configuration_load) begin
            draw_number <= head[207:192];
        end else if (header_push) begin
            draw_number <= draw_number + 16'd1;
        end
    end

    // ========================================================================
    // Issue register
    // ========================================================================
    logic [LANES-1:0] segment_start;
    logic             issue_clock;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_segment
        assign segment_start[lane] = head_mask[lane] & ((vertex_count + 14'(lane)) == 14'd0);
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue_load | (issue_valid & ~issue_ready);
        end
    end

    // A configuration that closes a draw issues an empty last beat
    always_ff @(posedge unit_clock) begin
        if (issue_load) begin
            issue_mask          <= draw_beat ? head_mask : '0;
            issue_first         <= opens_draw;
            issue_last          <= head_end | head_configuration;
            issue_segment_start <= draw_beat ? segment_start : '0;
        end
    end

    psw_clock_gate u_gate_issue (
        .clk         (unit_clock),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
        always_ff @(posedge issue_clock) begin
            issue_index[32*lane+:32]    <= head[128*lane+:32];
            issue_position[96*lane+:96] <= head[128*lane+32+:96];
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================
    logic [95:0] configuration_minimum;
    logic [23:0] configuration_exponent;
    logic [63:0] configuration_base;
    logic        configuration_clock;

    psw_clock_gate u_gate_configuration (
        .clk         (unit_clock),
        .enable      (configuration_load | logic_reset),
        .test_enable (scan_en),
        .gated_clock (configuration_clock)
    );

    always_ff @(posedge configuration_clock) begin
        if (logic_reset) begin
            configuration_minimum  <= 96'd0;
            configuration_exponent <= 24'd0;
            configuration_base     <= 64'd0;
        end else begin
            configuration_minimum  <= head[95:0];
            configuration_exponent <= head[119:96];
            configuration_base     <= head[191:128];
        end
    end

    assign quant_exponent = configuration_exponent;

    // Fixed-point minimums
    // The update flag is also set by reset, so the cleared minimums pass
    // through the converters at the first edge after reset.
    logic        minimum_update;
    logic [77:0] minimum_fixed;
    logic [77:0] minimum_next;
    logic        minimum_clock;

    always_ff @(posedge unit_clock) begin
        minimum_update <= configuration_load | logic_reset;
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_minimum
        psw_fixed_convert u_convert (
            .value    (configuration_minimum[32*axis+:32]),
            .exponent (configuration_exponent[8*axis+:8]),
            .fixed    (minimum_next[26*axis+:26])
        );
    end

    psw_clock_gate u_gate_minimum (
        .clk         (unit_clock),
        .enable      (minimum_update),
        .test_enable (scan_en),
        .gated_clock (minimum_clock)
    );

    always_ff @(posedge minimum_clock) begin
        minimum_fixed <= minimum_next;
    end

    assign quant_minimum = minimum_fixed;

    // ========================================================================
    // Header queue
    // ========================================================================
    logic [1:0]                     header_write_slot;
    logic [1:0]                     header_read_slot;
    logic [2:0]                     header_count_next;
    logic                           header_pop;
    logic [HEADER_DEPTH-1:0][199:0] header_entry;
    logic [199:0]                   header_head;

    assign header_valid = (header_count != 3'd0);
    assign header_pop   = header_valid & header_ready;

    // The push arrives late, so it only selects between precomputed counts
    always_comb begin
        if (header_push == header_pop) begin
            header_count_next = header_count;
        end else if (header_push) begin
            header_count_next = header_count + 3'd1;
        end else begin
            header_count_next = header_count - 3'd1;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            header_write_slot <= 2'd0;
            header_read_slot  <= 2'd0;
            header_count      <= 3'd0;
        end else begin
            header_write_slot <= header_write_slot + {1'b0, header_push};
            header_read_slot  <= header_read_slot + {1'b0, header_pop};
            header_count      <= header_count_next;
        end
    end

    for (genvar slot = 0; slot < HEADER_DEPTH; slot++) begin : g_header
        logic         header_clock;
        logic [199:0] header_word;

        psw_clock_gate u_gate_header (
            .clk         (unit_clock),
            .enable      (header_push & (header_write_slot == slot[1:0])),
            .test_enable (scan_en),
            .gated_clock (header_clock)
        );

        always_ff @(posedge header_clock) begin
            header_word <= {configuration_exponent, configuration_minimum, draw_number, configuration_base};
        end

        assign header_entry[slot] = header_word;
    end

    assign header_head = header_entry[header_read_slot];
    assign header_data = {40'd0, header_head[199:80], 16'd0, header_head[79:0]};

    // ========================================================================
    // Position buffer credits
    // ========================================================================
    // An issue beat holds one row in every lane from its load into the issue
    // register until the emitter reads the row, so beats in the quantizers
    // count as used.
    logic [8:0] credits_next;

    // The load selects between precomputed counts, as for the header queue
    always_comb begin
        if (issue_load == position_pop) begin
            credits_next = credits;
        end else if (issue_load) begin
            credits_next = credits - 9'd1;
        end else begin
            credits_next = credits + 9'd1;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            credits <= 9'(POSITION_ROWS);
        end else begin
            credits <= credits_next;
        end
    end

    // ========================================================================
    // Occupancy
    // ========================================================================
    // A beat on the pins wakes the unit in psw, so only held work counts
    // here. Credits count as held until every row has been read.
    assign occupied = transfer_last
                    | (count_base != 2'd0)
                    | issue_valid
                    | (header_count != 3'd0)
                    | (credits != 9'(POSITION_ROWS))
                    | minimum_update;

endmodule
