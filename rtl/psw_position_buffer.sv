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
    // stays parked until the output register takes it. The pop therefore
    // never reaches the macro pins. Any later access destroys a parked entry,
    // which is then read again, because the read pointer moves only when the
    // output register takes it.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic        incoming;
        logic        popped;
        logic        output_free;
        logic        stored_empty;
        logic        forced_write;
        logic        prefetch;
        logic        write_access;
        logic        capture;
        logic        bypass;
        logic        hold_load;
        logic        output_load;

        logic        hold_valid;
        logic        parked;
        logic        output_valid;
        logic [7:0]  write_pointer;
        logic [7:0]  read_pointer;
        logic [63:0] hold_data;
        logic [63:0] output_data;
        logic [63:0] macro_data;

        logic        hold_clock;
        logic        output_clock;

        assign incoming     = write_valid & (write_bank == bank[0]);
        assign popped       = pop & (read_bank == bank[0]);
        assign output_free  = ~output_valid | popped;
        assign stored_empty = (write_pointer == read_pointer);

        // Macro schedule
        // A held entry waits behind a parked one until the next arrival
        // needs the holding register.
        assign forced_write = hold_valid & incoming;
        assign prefetch     = ~parked & ~stored_empty & ~forced_write;
        assign write_access = hold_valid & ~prefetch & (forced_write | ~parked);

        // Output register loads
        assign capture     = parked & output_free;
        assign bypass      = incoming & output_free & stored_empty & ~hold_valid;
        assign hold_load   = incoming & ~bypass;
        assign output_load = capture | bypass;

        always_ff @(posedge unit_clock) begin
            if (logic_reset) begin
                hold_valid    <= 1'b0;
                parked        <= 1'b0;
                output_valid  <= 1'b0;
                write_pointer <= 8'd0;
                read_pointer  <= 8'd0;
            end else begin
                hold_valid    <= hold_load | (hold_valid & ~write_access);
                parked        <= prefetch | (parked & ~capture & ~write_access);
                output_valid  <= output_load | (output_valid & ~popped);
                write_pointer <= write_pointer + {7'd0, write_access};
                read_pointer  <= read_pointer + {7'd0, capture};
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
            .clk          (unit_clock),
            .scan_en      (scan_en),
            .enable       (prefetch | write_access),
            .write_enable (write_access),
            .address      (prefetch ? read_pointer[6:0] : write_pointer[6:0]),
            .write_data   (hold_data),
            .read_data    (macro_data)
        );

        // Output register
        psw_clock_gate u_gate_output (
            .clk         (unit_clock),
            .enable      (output_load),
            .test_enable (scan_en),
            .gated_clock (output_clock)
        );

        always_ff @(posedge output_clock) begin
            output_data <= parked ? macro_data : write_data;
        end

        assign bank_valid[bank] = output_valid;
        assign bank_data[bank]  = output_data;

        assign bank_occupied[bank] = hold_valid | parked | output_valid | ~stored_empty;
    end

    // ========================================================================
    // Occupancy
    // ========================================================================
    assign occupied = |bank_occupied;

endmodule
