// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS = 10.0;

    logic        clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    int          cycles;
    int          seed = 1;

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

    // One line a cycle: the bits entering the chains and the bits leaving
    // them, sampled just before the rising edge
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "scan_shift_tb needs +cycles=N");
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = 16'($urandom);
            #(PERIOD_NS * 0.4);
            $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            #(PERIOD_NS * 0.1);
            clk = 1'b1;
            #(PERIOD_NS * 0.5);
            clk = 1'b0;
        end
        $display("SHIFT DONE %0d", cycles);
        $finish;
    end

endmodule
