// ============================================================================
// buffer_schedule.sv  Schedule monitors of the write registers and row FIFOs
// ============================================================================

// ============================================================================
// Hash bank write register
// ============================================================================
// An insert waits only while a read holds the port, and a waiting insert
// leaves in the next cycle without a read.
module psw_write_register_monitor (
    input logic       clk,
    input logic       logic_reset,
    input logic       read_h2,
    input logic [3:0] write_select,
    input logic       parked
);

    logic expected;
    logic write;

    assign write = |write_select;

    always_ff @(posedge clk) begin
        expected <= logic_reset ? 1'b0 : (write & (read_h2 | expected)) | (expected & read_h2);
    end

    always @(negedge clk) begin
        if (logic_reset === 1'b0 && parked !== expected) begin
            $display("SCHEDULE write register %m: parked %b, expected %b at %0t", parked, expected, $time);
        end
    end

endmodule

// ============================================================================
// Position buffer
// ============================================================================
// A lane's next row is readable whenever the buffer holds one, and a bank
// writes its macro only once the output stage is full or the macro holds
// rows, since a row otherwise goes to the output stage directly.
module psw_row_fifo_monitor (
    input logic       clk,
    input logic       logic_reset,
    input logic       write_valid,
    input logic       read_valid,
    input logic       read_pop,
    input logic [1:0] macro_write,
    input logic [1:0] macro_empty,
    input logic [1:0] output_full
);

    int held;

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            held <= 0;
        end else begin
            held <= held + int'(write_valid) - int'(read_pop & read_valid);
        end
    end

    always @(negedge clk) begin
        if (logic_reset === 1'b0 && read_valid !== (held != 0)) begin
            $display("SCHEDULE row fifo %m: read_valid %b with %0d rows held at %0t", read_valid, held, $time);
        end
        for (int bank = 0; bank < 2; bank++) begin
            if (logic_reset === 1'b0 && macro_write[bank] === 1'b1 && macro_empty[bank] === 1'b1
                && output_full[bank] === 1'b0) begin
                $display("SCHEDULE row fifo %m: bank %0d writes its empty macro with room in the output stage at %0t",
                         bank, $time);
            end
        end
    end

endmodule

bind psw_hash_bank psw_write_register_monitor u_schedule (
    .clk          (clk),
    .logic_reset  (logic_reset),
    .read_h2      (read_h2),
    .write_select (write_select),
    .parked       (parked)
);

bind psw_position_buffer psw_row_fifo_monitor u_schedule (
    .clk         (unit_clock),
    .logic_reset (logic_reset),
    .write_valid (write_valid),
    .read_valid  (read_valid),
    .read_pop    (read_pop),
    .macro_write ({g_bank[1].write_access, g_bank[0].write_access}),
    .macro_empty ({g_bank[1].stored_empty, g_bank[0].stored_empty}),
    .output_full ({g_bank[1].output_full, g_bank[0].output_full})
);
