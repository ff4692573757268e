// ============================================================================
// psw_position_monitor.sv  Largest position buffer fill of each lane
// ============================================================================
`timescale 1ns/1ps

module psw_position_monitor;

    localparam int LANES = 4;

    int lane_rows_max  [LANES];
    int macro_rows_max [LANES];
    int hash_beats_max = 0;

    // Rows of a lane
    // A row is held from its write until the emitter pops it. It sits in a
    // bank's holding register, one of the two entries of its output stage
    // or its macro, where the unread entries are those between the read and
    // write pointers.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        wire [7:0] stored_even = psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[0].write_pointer
                               - psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[0].read_pointer;
        wire [7:0] stored_odd  = psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[1].write_pointer
                               - psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[1].read_pointer;
        wire [1:0] held_even   = 2'(psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[0].hold_valid)
                               + 2'(psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[0].output_valid)
                               + 2'(psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[0].output_full);
        wire [1:0] held_odd    = 2'(psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[1].hold_valid)
                               + 2'(psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[1].output_valid)
                               + 2'(psw_tb.dut.g_lane[lane].u_position_buffer.g_bank[1].output_full);

        initial begin
            lane_rows_max[lane]  = 0;
            macro_rows_max[lane] = 0;
        end

        always @(negedge psw_tb.clk) begin
            int rows;
            if (psw_tb.judging) begin
                rows = int'(stored_even) + int'(stored_odd) + int'(held_even) + int'(held_odd);
                if (rows > lane_rows_max[lane]) begin
                    lane_rows_max[lane] = rows;
                end
                if (int'(stored_even) > macro_rows_max[lane]) begin
                    macro_rows_max[lane] = int'(stored_even);
                end
                if (int'(stored_odd) > macro_rows_max[lane]) begin
                    macro_rows_max[lane] = int'(stored_odd);
                end
            end
        end
    end

    // Beats in the hash unit
    // Counted from the issue transfer to the result transfer, so they bound
    // the rows of every lane.
    always @(negedge psw_tb.clk) begin
        int beats;
        if (psw_tb.judging) begin
            beats = int'(psw_tb.dut.u_hash.beat_count) + int'(psw_tb.dut.u_hash.result_valid);
            if (beats > hash_beats_max) begin
                hash_beats_max = beats;
            end
        end
    end

    // Report
    final begin
        for (int lane = 0; lane < LANES; lane++) begin
            $display("FIGURE position_rows_lane%0d %0d", lane, lane_rows_max[lane]);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            $display("FIGURE position_macro_rows_lane%0d %0d", lane, macro_rows_max[lane]);
        end
        $display("FIGURE hash_beats %0d", hash_beats_max);
    end

endmodule

bind psw_tb psw_position_monitor u_position_monitor ();
