// ============================================================================
// psw_position_buffer.sv  Position row FIFO of one lane
// ============================================================================
module psw_position_buffer (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        unit_enable,
    output logic        occupied,
    input  logic        logic_reset,

    input  logic        write_valid,
    input  logic [63:0] write_data,

    output logic        read_valid,
    output logic [63:0] read_data,
    input  logic        read_pop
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
    // Bank selection
    // ========================================================================
    // Even entries live in bank 0 and odd entries in bank 1, so each bank
    // sees at most one write and one read every two cycles.
    logic             write_bank;
    logic             read_bank;
    logic             pop;
    logic [1:0]       bank_valid;
    logic [1:0][63:0] bank_data;
    logic [1:0]       bank_occupied;

    assign read_valid = bank_valid[read_bank];
    assign read_data  = bank_data[read_bank];
    assign pop        = read_pop & read_valid;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            write_bank <= 1'b0;
            read_bank  <= 1'b0;
        end else begin
            write_bank <= write_bank ^ write_valid;
            read_bank  <= read_bank ^ pop;
        end
    end

    // ========================================================================
    // Banks
    // ========================================================================
    // Each bank reads its next entry ahead into the macro output, where it
    // stays parked until the output stage takes it. The output stage holds
    // two entries and takes a row only when it has room before this cycle's
    // pop, so the pop never reaches the macro pins, and every macro access
    // is decided from registers and write_valid. A later access destroys a
    // parked entry that was not taken, which is then read again, because
    // the read pointer moves only when the output stage takes it.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        incoming;
        logic        popped;
        logic        stored_empty;
        logic        stored_single;
        logic        capture;
        logic        drain;
        logic        bypass;
        logic        forced_write;
        logic        prefetch;
        logic        write_access;
        logic        hold_load;
        logic        output_load;
        logic [6:0]  macro_address;

        logic        hold_valid;
        logic        parked;
        logic        output_valid;
        logic        output_full;
        logic        output_write;
        logic        output_read;
        logic [7:0]  write_pointer;
        logic [7:0]  read_pointer;
        logic [7:0]  following_pointer;
        logic [63:0] hold_data;
        logic [63:0] output_data [2];
        logic [63:0] macro_data;

        logic        hold_clock;

        assign incoming      = write_valid & (write_bank == bank[0]);
        assign popped        = pop & (read_bank == bank[0]);
        assign stored_empty  = (write_pointer == read_pointer);
        assign stored_single = (write_pointer == following_pointer);

        // Output stage loads
        // The holding register drains straight into the output stage while
        // the macro is empty, so short fills never wait on a macro write.
        assign capture     = parked & ~output_full;
        assign drain       = hold_valid & stored_empty & ~output_full;
        assign bypass      = incoming & stored_empty & ~hold_valid & ~output_full;
        assign output_load = capture | drain | bypass;

        // Macro schedule
        // A prefetch may start in the cycle of a capture, from the next
        // address. A held entry waits behind a parked one until the next
        // arrival needs the holding register.
        assign forced_write = hold_valid & incoming & ~drain;
        assign prefetch     = ~forced_write & (capture ? ~stored_single : ~parked & ~stored_empty);
        assign write_access = hold_valid & ~drain & ~prefetch & (forced_write | ~parked | capture);
        assign hold_load    = incoming & ~bypass;

        // Macro address
        // following_pointer is always read_pointer plus one. It has its own
        // register so that no adder lies on the macro address.
        always_comb begin
            if (!prefetch) begin
                macro_address = write_pointer[6:0];
            end else if (capture) begin
                macro_address = following_pointer[6:0];
            end else begin
                macro_address = read_pointer[6:0];
            end
        end

        always_ff @(posedge unit_clock) begin
            if (logic_reset) begin
                hold_valid        <= 1'b0;
                parked            <= 1'b0;
                output_valid      <= 1'b0;
                output_full       <= 1'b0;
                output_write      <= 1'b0;
                output_read       <= 1'b0;
                write_pointer     <= 8'd0;
                read_pointer      <= 8'd0;
                following_pointer <= 8'd1;
            end else begin
                hold_valid        <= hold_load | (hold_valid & ~write_access & ~drain);
                parked            <= prefetch | (parked & ~capture & ~write_access);
                output_valid      <= output_load | output_full | (output_valid & ~popped);
                output_full       <= output_full ? ~popped : (output_valid & output_load & ~popped);
                output_write      <= output_write ^ output_load;
                output_read       <= output_read ^ popped;
                write_pointer     <= write_pointer + {7'd0, write_access};
                read_pointer      <= read_pointer + {7'd0, capture};
                following_pointer <= following_pointer + {7'd0, capture};
            end
        end

        // Holding register
        psw_clock_gate u_gate_hold (
            .clk         (unit_clock),
            .enable      (hold_load),
            .test_enable (scan_en),
            .gated_clock (hold_clock)
        );

        always_ff @(posedge hold_clock) begin
            hold_data <= write_data;
        end

        // Macro
        psw_sram_128x64 u_sram (
            .clk          (clk),
            .scan_en      (scan_en),
            .enable       (prefetch | write_access),
            .write_enable (write_access),
            .address      (macro_address),
            .write_data   (hold_data),
            .read_data    (macro_data)
        );

        // Output stage
        for (genvar entry = 0; entry < 2; entry++) begin : g_output
            logic        output_clock;
            logic [63:0] entry_data;

            psw_clock_gate u_gate_output (
                .clk         (unit_clock),
                .enable      (output_load & (output_write == entry[0])),
                .test_enable (scan_en),
                .gated_clock (output_clock)
            );

            always_ff @(posedge output_clock) begin
                if (capture) begin
                    entry_data <= macro_data;
                end else if (drain) begin
                    entry_data <= hold_data;
                end else begin
                    entry_data <= write_data;
                end
            end

            assign output_data[entry] = entry_data;
        end

        assign bank_valid[bank] = output_valid;
        assign bank_data[bank]  = output_data[output_read];

        assign bank_occupied[bank] = hold_valid | parked | output_valid | ~stored_empty;
    end

    // ========================================================================
    // Occupancy
    // ========================================================================
    assign occupied = |bank_occupied;

endmodule
