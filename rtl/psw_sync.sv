// ============================================================================
// psw_sync.sv  Reset synchronizer with port and logic resets
// ============================================================================
module psw_sync (
    input  logic clk,
    input  logic rst_n,
    output logic port_reset,
    output logic logic_reset
);

    logic stage1;
    logic stage2;
    logic logic_reset_q;

    // Two-stage synchronizer on the raw reset
    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Port handshake registers take the reset one edge before the logic
    assign port_reset = ~stage2;

    always_ff @(posedge clk) begin
        logic_reset_q <= ~stage2;
    end

    assign logic_reset = logic_reset_q;

endmodule
