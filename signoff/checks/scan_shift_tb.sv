// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    import scan_shift_plan::*;

    localparam real PERIOD_NS = 10.0;
    localparam int  CYCLES    = 3 * LONGEST + 32;
    localparam int  WORDS     = 15;
    localparam int  SEQUENCE  = 32767;
    localparam int  SPACING   = 2048;

    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    bit          pattern [SEQUENCE];

    psw dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .vertex_valid  (1'b0),
        .vertex_ready  (),
        .vertex_data   ('0),
        .vertex_side   ('0),
        .index_valid   (),
        .index_ready   (1'b1),
        .index_data    (),
        .packed_valid  (),
        .packed_ready  (1'b1),
        .packed_data   (),
        .packed_header (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_shift_probe probe ();

    // The chains are first filled with zeros, so that the snapshot at cycle
    // LONGEST shows each flop's polarity alone. Every chain then takes the
    // maximal-length sequence of x^15 + x^14 + 1 from its own start,
    // SPACING bits apart. Over the next WORDS snapshots each flop of the
    // block holds a 15-bit word that no other flop holds, the fewest bits
    // that tell 16,762 flops apart.
    initial begin
        logic [14:0] state;

        if (CHAINS != $bits(scan_in)) begin
            $fatal(1, "the chain file lists %0d chains, the block has %0d", CHAINS, $bits(scan_in));
        end
        state = 15'h1;
        for (int index = 0; index < SEQUENCE; index++) begin
            pattern[index] = state[0];
            state = {state[13:0], state[14] ^ state[13]};
        end

        // One line a cycle, with the bits entering and leaving the chains
        // sampled just before the rising edge
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < LONGEST ? 1'b0 : pattern[(cycle - LONGEST + chain * SPACING) % SEQUENCE];
            end
            #(PERIOD_NS * 0.4);
            $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            if (cycle == LONGEST || (cycle >= 2 * LONGEST && cycle < 2 * LONGEST + WORDS)) begin
                probe.show(cycle);
            end
            #(PERIOD_NS * 0.1);
            clk = 1'b1;
            #(PERIOD_NS * 0.5);
            clk = 1'b0;
        end
        $display("SHIFT DONE %0d", CYCLES);
        $finish;
    end

endmodule
