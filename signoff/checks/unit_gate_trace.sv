// ============================================================================
// unit_gate_trace.sv  Output ports of psw at every rising edge
// ============================================================================
`timescale 1ns/1ps

module psw_port_trace (
    input  logic         clk,
    input  logic         vertex_ready,
    input  logic         index_valid,
    input  logic [127:0] index_data,
    input  logic         packed_valid,
    input  logic [255:0] packed_data,
    input  logic         packed_header,
    input  logic [15:0]  scan_out
);

    int    file = 0;
    int    cycle = 0;
    string name;

    initial begin
        if (!$value$plusargs("port_trace=%s", name)) begin
            $display("TRACE no file given");
        end else begin
            file = $fopen(name, "w");
            if (file == 0) begin
                $display("TRACE cannot write %s", name);
            end
        end
    end

    // Every output is a register or follows an input that changes a fifth of
    // a period after the edge, so the values read here are those before the
    // edge in both runs.
    always @(posedge clk) begin
        if (file != 0) begin
            $fwrite(file, "%0d %b %b %b %h %b %h %h\n", cycle, vertex_ready, index_valid, packed_valid,
                    index_data, packed_header, packed_data, scan_out);
        end
        cycle <= cycle + 1;
    end

    final begin
        if (file != 0) begin
            $fclose(file);
            $display("TRACE %s %0d edges", name, cycle);
        end
    end

endmodule

bind psw psw_port_trace u_port_trace (
    .clk           (clk),
    .vertex_ready  (vertex_ready),
    .index_valid   (index_valid),
    .index_data    (index_data),
    .packed_valid  (packed_valid),
    .packed_data   (packed_data),
    .packed_header (packed_header),
    .scan_out      (scan_out)
);
