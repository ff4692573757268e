// ============================================================================
// psw_sram_256x32.sv  Gated wrapper of the fakeram7_256x32 macro
// ============================================================================
module psw_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic access;
    logic macro_clock;

    // Enable and clock are held off during scan shift
    assign access = enable & ~scan_en;

    psw_clock_gate u_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (1'b0),
        .gated_clock (macro_clock)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clock),
        .ce_in   (access),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
