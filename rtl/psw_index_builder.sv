// ============================================================================
// psw_index_builder.sv  Reference beats, pads and the index FIFO
// ============================================================================
module psw_index_builder #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  unit_enable,
    output logic                  occupied,
    input  logic                  port_reset,
    input  logic                  logic_reset,

    input  logic                  result_valid,
    output logic                  result_ready,
    input  logic [LANES-1:0]      result_mask,
    input  logic                  result_last,
    input  logic [LANES-1:0]      result_hit,
    input  logic [14*LANES-1:0]   result_slot,

    output logic                  index_valid,
    input  logic                  index_ready,
    output logic [127:0]          index_data
);

    localparam logic [15:0] PAD = 16'hFFFF;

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
    // References of the result beat
    // ------------------------------------------------------------------------
    // The lane mask is contiguous from lane 0, so lane l holds a vertex
    // exactly when the beat holds more than l of them.
    logic [14:0] reference [LANES];
    logic [3:0]  arriving;

    always_comb begin
        arriving = 4'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            reference[lane] = {~result_hit[lane], result_slot[14*lane +: 14]};
            if (result_mask[lane]) begin
                arriving = 4'(lane + 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assembly of eight references
    // ------------------------------------------------------------------------
    // The assembly register is written as a ring from the fill point, so the
    // references that overflow a completed beat land in its low slots. A
    // draw that ends on a full beat, or past one, leaves a second beat
    // (those references and pads, or eight pads), and both beats are pushed
    // in the same cycle. Bit 15 of a reference is 0 for hits and new
    // vertices, so it is not stored.
    logic [14:0]  assembly [8];
    logic [2:0]   fill;
    logic [2:0]   fill_next;
    logic [3:0]   total;
    logic [14:0]  ring [8];
    logic [7:0]   written;
    logic [127:0] completed;
    logic [127:0] overflow;
    logic         push;
    logic         push_second;
    logic         assembly_clock;

    assign total = {1'b0, fill} + arriving;

    always_comb begin
        logic [2:0] slot_offset;
        for (int slot = 0; slot < 8; slot++) begin
            slot_offset = 3'(slot) - fill;
            ring[slot] = assembly[slot];
            written[slot] = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (slot_offset == 3'(lane) && result_mask[lane]) begin
                    ring[slot] = reference[lane];
                    written[slot] = 1'b1;
                end
            end
            if (3'(slot) < fill) begin
                completed[16*slot +: 16] = {1'b0, assembly[slot]};
            end else if (written[slot]) begin
                completed[16*slot +: 16] = {1'b0, ring[slot]};
            end else begin
                completed[16*slot +: 16] = PAD;
            end
            if (3'(slot) < total[2:0]) begin
                overflow[16*slot +: 16] = {1'b0, ring[slot]};
            end else begin
                overflow[16*slot +: 16] = PAD;
            end
        end
    end

    assign push        = result_valid & (total[3] | result_last);
    assign push_second = result_valid & total[3] & result_last;

    psw_clock_gate u_gate_assembly (
        .clk         (unit_clock),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clock (assembly_clock)
    );

    always_ff @(posedge assembly_clock) begin
        for (int slot = 0; slot < 8; slot++) begin
            assembly[slot] <= ring[slot];
        end
    end

    always_comb begin
        fill_next = fill;
        if (result_valid) begin
            fill_next = result_last ? 3'd0 : total[2:0];
        end
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            fill <= 3'd0;
        end else begin
            fill <= fill_next;
        end
    end

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------
    logic [127:0] buffer_beat [2];
    logic [1:0]   buffer_write;
    logic [1:0]   buffer_read;
    logic [1:0]   buffer_write_next;
    logic [1:0]   buffer_read_next;
    logic         buffer_nonempty;
    logic         buffer_pop;
    logic [127:0] buffer_head;

    assign buffer_nonempty   = buffer_write != buffer_read;
    assign buffer_head       = buffer_beat[buffer_read[0]];
    assign buffer_write_next = buffer_write + {1'b0, push} + {1'b0, push_second};
    assign buffer_read_next  = buffer_read + {1'b0, buffer_pop};

    for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
        logic         entry_clock;
        logic         entry_first;
        logic [127:0] entry_beat;

        assign entry_first = buffer_write[0] == 1'(entry);

        psw_clock_gate u_gate_entry (
            .clk         (unit_clock),
            .enable      (entry_first ? push : push_second),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_beat <= entry_first ? completed : overflow;
        end

        assign buffer_beat[entry] = entry_beat;
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
        end else begin
            buffer_write <= buffer_write_next;
            buffer_read  <= buffer_read_next;
        end
    end

    // ------------------------------------------------------------------------
    // Index SRAMs and port schedule
    // ------------------------------------------------------------------------
    // A beat goes straight to the output queue when the SRAMs and the read
    // in flight are empty. Otherwise it is written, and a write takes the
    // port before a read so that the beat buffer keeps draining.
    logic [8:0]   store_write;
    logic [8:0]   store_read;
    logic         store_empty;
    logic         store_full;
    logic         store_full_next;
    logic         bypass;
    logic         memory_write;
    logic         read_issue;
    logic         landing;
    logic         queue_room;
    logic         memory_enable;
    logic [7:0]   memory_address;
    logic [127:0] memory_read_data;

    // A bypass or a write takes the buffer head in every cycle unless the
    // SRAMs are full. store_full is a register, which keeps the SRAM enables
    // short.
    assign store_empty  = store_write == store_read;
    assign bypass       = buffer_nonempty & store_empty & ~landing & queue_room;
    assign memory_write = buffer_nonempty & ~bypass & ~store_full;
    assign read_issue   = ~memory_write & ~store_empty & queue_room;
    assign buffer_pop   = buffer_nonempty & ~store_full;

    always_comb begin
        store_full_next = store_full;
        if (memory_write) begin
            store_full_next = (store_write - store_read) == 9'd255;
        end else if (read_issue) begin
            store_full_next = 1'b0;
        end
    end

    assign memory_enable  = memory_write | read_issue;
    assign memory_address = memory_write ? store_write[7:0] : store_read[7:0];

    for (genvar macro = 0; macro < 4; macro++) begin : g_memory
        psw_sram_256x32 u_memory (
            .clk          (clk),
            .scan_en      (scan_en),
            .enable       (memory_enable),
            .write_enable (memory_write),
            .address      (memory_address),
            .write_data   (buffer_head[32*macro +: 32]),
            .read_data    (memory_read_data[32*macro +: 32])
        );
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            store_write <= 9'd0;
            store_read  <= 9'd0;
            store_full  <= 1'b0;
            landing     <= 1'b0;
        end else begin
            if (memory_write) begin
                store_write <= store_write + 9'd1;
            end
            if (read_issue) begin
                store_read <= store_read + 9'd1;
            end
            store_full <= store_full_next;
            landing    <= read_issue;
        end
    end

    // ------------------------------------------------------------------------
    // Result handshake
    // ------------------------------------------------------------------------
    // A draw end pushes two beats only from a fill of 8 - LANES or more,
    // and every push leaves a fill below that, so two pushes in a row never
    // add three beats. result_ready therefore asks for two free entries
    // only at such a fill, and falls only when the index output is backed
    // up. It is a register loaded from the state after each edge, because
    // it feeds the hash unit's result handshake.
    logic next_nonempty;
    logic next_two;
    logic next_double_possible;

    assign next_nonempty        = buffer_write_next != buffer_read_next;
    assign next_two             = buffer_write_next == {~buffer_read_next[1], buffer_read_next[0]};
    assign next_double_possible = fill_next >= 3'(8 - LANES);

    // Room for two beats, or for one beat where no draw end can need two
    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            result_ready <= 1'b1;
        end else begin
            result_ready <= (~next_two & (~next_nonempty | ~store_full_next))
                          | (~next_double_possible & (~next_two | ~store_full_next));
        end
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    // queue_fill counts entries reserved by a bypass or a read, queue_land
    // those whose beat has arrived. Both stay ahead of the output register.
    logic [127:0] queue_beat [2];
    logic [1:0]   queue_fill;
    logic [1:0]   queue_land;
    logic [1:0]   queue_out;
    logic         queue_nonempty;
    logic         output_load;

    assign queue_room     = (queue_fill - queue_out) != 2'd2;
    assign queue_nonempty = queue_land != queue_out;

    for (genvar entry = 0; entry < 2; entry++) begin : g_queue
        logic         entry_clock;
        logic [127:0] entry_beat;

        psw_clock_gate u_gate_entry (
            .clk         (unit_clock),
            .enable      ((bypass | landing) & (queue_land[0] == 1'(entry))),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_beat <= landing ? memory_read_data : buffer_head;
        end

        assign queue_beat[entry] = entry_beat;
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            queue_fill <= 2'd0;
            queue_land <= 2'd0;
        end else begin
            if (bypass | read_issue) begin
                queue_fill <= queue_fill + 2'd1;
            end
            if (bypass | landing) begin
                queue_land <= queue_land + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // index_ready arrives late, so it drives only the valid flop and the
    // enables of two clock gates. The output pointer sits behind one of
    // them, so that its increment is not merged with the load term.
    logic output_clock;
    logic pointer_clock;

    assign output_load = queue_nonempty & (~index_valid | index_ready);

    always_ff @(posedge unit_clock) begin
        if (port_reset) begin
            index_valid <= 1'b0;
        end else if (~index_valid | index_ready) begin
            index_valid <= queue_nonempty;
        end
    end

    psw_clock_gate u_gate_pointer (
        .clk         (unit_clock),
        .enable      (output_load | logic_reset),
        .test_enable (scan_en),
        .gated_clock (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
        if (logic_reset) begin
            queue_out <= 2'd0;
        end else begin
            queue_out <= queue_out + 2'd1;
        end
    end

    psw_clock_gate u_gate_output (
        .clk         (unit_clock),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        index_data <= queue_beat[queue_out[0]];
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    assign occupied = buffer_nonempty
                    | ~store_empty
                    | landing
                    | (queue_fill != queue_out)
                    | queue_nonempty
                    | index_valid;

endmodule
