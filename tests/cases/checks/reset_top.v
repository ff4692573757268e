// ============================================================================
// reset_top.v  Top with the block model, for the reset constraint
// ============================================================================
module reset_top (
    input  wire clk,
    input  wire reset_source
);

    psw u_psw (
        .clk   (clk),
        .rst_n (reset_source)
    );

endmodule
