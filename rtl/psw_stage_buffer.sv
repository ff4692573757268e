// ============================================================================
// psw_stage_buffer.sv  Packed word FIFO in staging SRAMs
// ============================================================================
module psw_stage_buffer (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         unit_enable,
    output logic         occupied,
    input  logic         port_reset,
    input  logic         logic_reset,

    input  logic         word_valid,
    output logic         word_ready,
    input  logic [255:0] word_data,
    input  logic         word_header,

    output logic         packed_valid,
    input  logic         packed_ready,
    output logic [255:0] packed_data,
    output logic         packed_header
);

    localparam int HEADERS     = 16;
    localparam int STORE_LIMIT = 508;
    localparam int QUEUE_LIMIT = HEADERS - 2;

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
    // Word positions
    // ------------------------------------------------------------------------
    // Positions count words modulo 1024, twice the capacity, so that a full
    // buffer and an empty one differ.
    //
    // in_position      next word to be accepted
    // commit_position  words held in the SRAM rows
    // fetch_position   next word to be read from the SRAM rows
    // land_position    words whose read data has reached the output queue
    // out_position     next word to be loaded into the output register
    logic [9:0] in_position;
    logic [9:0] commit_position;
    logic [9:0] fetch_position;
    logic [9:0] land_position;
    logic [9:0] out_position;

    logic       take;
    logic       pair_write;
    logic       single_write;
    logic       read_wanted;
    logic       read_issue;
    logic       read_pair;
    logic       output_taken;
    logic       queue_nonempty;

    assign take = word_valid & word_ready;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // An even word waits in the pair register. The odd word that follows is
    // written with it in the same cycle. An even word left alone while the
    // input is idle is written into its row by itself when the port is free,
    // and written again with its partner later.
    logic [255:0] pair_word;
    logic         pair_clock;
    logic         pair_pending;

    assign pair_write   = take & in_position[0];
    assign pair_pending = in_position != commit_position;
    assign single_write = pair_pending & ~take & ~read_wanted;

    psw_clock_gate u_gate_pair (
        .clk         (unit_clock),
        .enable      (take & ~in_position[0]),
        .test_enable (scan_en),
        .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
        pair_word <= word_data;
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            in_position     <= 10'd0;
            commit_position <= 10'd0;
        end else begin
            if (take) begin
                in_position <= in_position + 10'd1;
            end
            if (pair_write) begin
                commit_position <= in_position + 10'd1;
            end else if (single_write) begin
                commit_position <= in_position;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // A read fetches one row. It brings both words when the fetch starts on
    // an even word and both are held, else one. Space in the four-word output
    // queue is counted from registered positions only, so packed_ready never
    // reaches the SRAM controls.
    logic [2:0] queued;
    logic [9:0] fetch_next;
    logic       read_room;
    logic       landing;
    logic [1:0] landing_position;
    logic       landing_pair;

    // At most four words lie between the fetch and output positions
    assign queued      = fetch_position[2:0] - out_position[2:0];
    assign fetch_next  = fetch_position + 10'd1;
    assign read_pair   = ~fetch_position[0] & (commit_position != fetch_next);
    assign read_room   = (queued < 3'd3) | ((queued == 3'd3) & ~read_pair);
    assign read_wanted = (commit_position != fetch_position) & read_room;
    assign read_issue  = ~pair_write & read_wanted;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            fetch_position <= 10'd0;
            land_position  <= 10'd0;
            landing        <= 1'b0;
        end else begin
            if (read_issue) begin
                fetch_position <= read_pair ? fetch_position + 10'd2 : fetch_next;
            end
            if (landing) begin
                land_position <= land_position + (landing_pair ? 10'd2 : 10'd1);
            end
            landing <= read_issue;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (read_issue) begin
            landing_position <= fetch_position[1:0];
            landing_pair     <= read_pair;
        end
    end

    // ------------------------------------------------------------------------
    // Staging SRAMs
    // ------------------------------------------------------------------------
    // Eight macros side by side form one 512-bit row of two words, the even
    // word in the low half. The high half of a single write is not used.
    logic         memory_enable;
    logic         memory_write;
    logic [7:0]   memory_address;
    logic [511:0] memory_write_data;
    logic [511:0] memory_read_data;

    // A pending even word is written either with its partner or alone, so
    // the address select needs only the registered read request and the
    // early word_valid
    assign memory_write      = pair_write | (pair_pending & ~read_wanted);
    assign memory_enable     = memory_write | read_issue;
    assign memory_address    = memory_write ? in_position[8:1] : fetch_position[8:1];
    assign memory_write_data = {word_data, pair_word};

    for (genvar macro = 0; macro < 8; macro++) begin : g_memory
        psw_sram_256x64 u_memory (
            .clk          (clk),
            .scan_en      (scan_en),
            .enable       (memory_enable),
            .write_enable (memory_write),
            .address      (memory_address),
            .write_data   (memory_write_data[64*macro +: 64]),
            .read_data    (memory_read_data[64*macro +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    // Entry e holds words at positions e modulo 4, so even words always come
    // from the low half of the row and odd words from the high half.
    logic [255:0] queue_word [4];
    logic [3:0]   queue_load;
    logic [1:0]   landing_next;

    assign landing_next = landing_position + 2'd1;

    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            queue_load[entry] = landing & ((landing_position == 2'(entry)) | (landing_pair & (landing_next == 2'(entry))));
        end
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_queue
        logic         entry_clock;
        logic [255:0] entry_word;

        psw_clock_gate u_gate_entry (
            .clk         (unit_clock),
            .enable      (queue_load[entry]),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_word <= memory_read_data[256*(entry%2) +: 256];
        end

        assign queue_word[entry] = entry_word;
    end

    // ------------------------------------------------------------------------
    // Header positions
    // ------------------------------------------------------------------------
    logic [9:0] header_position [HEADERS];
    logic [4:0] header_write;
    logic [4:0] header_read;
    logic [4:0] header_count;
    logic       header_push;
    logic       header_match;
    logic       header_clock;

    assign header_push  = take & word_header;
    assign header_count = header_write - header_read;
    assign header_match = (header_count != 5'd0) & (header_position[header_read[3:0]] == out_position);

    psw_clock_gate u_gate_header (
        .clk         (unit_clock),
        .enable      (header_push),
        .test_enable (scan_en),
        .gated_clock (header_clock)
    );

    always_ff @(posedge header_clock) begin
        header_position[header_write[3:0]] <= in_position;
    end

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            header_write <= 5'd0;
        end else if (header_push) begin
            header_write <= header_write + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Input ready
    // ------------------------------------------------------------------------
    // The ready is registered, so up to two more words and headers can
    // arrive after the limits below are reached.
    logic [9:0] stored;

    assign stored = in_position - fetch_position;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            word_ready <= 1'b0;
        end else begin
            word_ready <= (stored <= 10'(STORE_LIMIT)) & (header_count <= 5'(QUEUE_LIMIT));
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // packed_ready arrives late, so it drives only the valid flop and the
    // load select at the register inputs. The two gates open whenever a
    // word waits, because a gate is clocked well ahead of its flops and its
    // enable closes before theirs (at 1.6 GHz packed_ready missed the enable
    // of the data register's gate by 31 ps). Behind these gates a word
    // waits at every edge, so the select is output_taken alone.
    logic       output_clock;
    logic       position_clock;
    logic [9:0] out_next;
    logic [4:0] header_next;

    assign queue_nonempty = land_position != out_position;
    assign output_taken   = ~packed_valid | packed_ready;
    assign out_next       = out_position + 10'd1;
    assign header_next    = header_match ? header_read + 5'd1 : header_read;

    always_ff @(posedge unit_clock) begin
        if (port_reset) begin
            packed_valid <= 1'b0;
        end else if (~packed_valid | packed_ready) begin
            packed_valid <= queue_nonempty;
        end
    end

    psw_clock_gate u_gate_position (
        .clk         (unit_clock),
        .enable      (queue_nonempty | logic_reset),
        .test_enable (scan_en),
        .gated_clock (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (logic_reset) begin
            out_position  <= 10'd0;
            header_read   <= 5'd0;
            packed_header <= 1'b0;
        end else if (output_taken) begin
            out_position  <= out_next;
            header_read   <= header_next;
            packed_header <= header_match;
        end
    end

    psw_clock_gate u_gate_output (
        .clk         (unit_clock),
        .enable      (queue_nonempty),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (output_taken) begin
            packed_data <= queue_word[out_position[1:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    assign occupied = pair_pending
                    | (commit_position != fetch_position)
                    | landing
                    | queue_nonempty
                    | (header_count != 5'd0)
                    | packed_valid;

endmodule
