// ============================================================================
// x_after_reset_tb.sv  Unknown outputs after reset, four-state
// ============================================================================
`timescale 1ns/1ps

module x_after_reset_tb;

    localparam real PERIOD_NS   = 0.69;
    localparam int  RESET_EDGES = 5;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         vertex_valid = 1'b0;
    logic         vertex_ready;
    logic [511:0] vertex_data = 'x;
    logic [15:0]  vertex_side = 'x;
    logic         index_valid;
    logic         index_ready = 1'b1;
    logic [127:0] index_data;
    logic         packed_valid;
    logic         packed_ready = 1'b1;
    logic [255:0] packed_data;
    logic         packed_header;
    logic [15:0]  scan_out;

    int edge_count;
    int unknown;
    int index_beats;
    int packed_words;

    psw dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .vertex_valid  (vertex_valid),
        .vertex_ready  (vertex_ready),
        .vertex_data   (vertex_data),
        .vertex_side   (vertex_side),
        .index_valid   (index_valid),
        .index_ready   (index_ready),
        .index_data    (index_data),
        .packed_valid  (packed_valid),
        .packed_ready  (packed_ready),
        .packed_data   (packed_data),
        .packed_header (packed_header),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // A design that never raises vertex_ready must still end the run
    initial begin
        #(PERIOD_NS * 2000);
        $display("XCHECK the run stopped after 2000 cycles, with the stimulus unfinished");
        summary();
    end

    // ------------------------------------------------------------------------
    // Output sampling
    // ------------------------------------------------------------------------
    // Edges count from the first that samples rst_n low. The handshake
    // outputs are reset by edge 3 and every other register by edge 4.
    task automatic judge(input string name, input logic [255:0] value);
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 20) begin
                $display("UNKNOWN edge %0d %s %h", edge_count, name, value);
            end
        end
    endtask

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        if (edge_count >= 3) begin
            judge("vertex_ready", 256'(vertex_ready));
            judge("index_valid", 256'(index_valid));
            judge("packed_valid", 256'(packed_valid));
        end
        if (edge_count >= 4) begin
            judge("packed_header", 256'(packed_header));
        end
        if (index_valid === 1'b1) begin
            judge("index_data", 256'(index_data));
            index_beats <= index_beats + (index_ready ? 1 : 0);
        end
        if (packed_valid === 1'b1) begin
            judge("packed_data", packed_data);
            packed_words <= packed_words + (packed_ready ? 1 : 0);
        end
    end

    function automatic void summary();
        $display("XCHECK unknown %0d index_beats %0d packed_words %0d", unknown, index_beats, packed_words);
        $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic send(input logic [511:0] data, input logic [15:0] side);
        @(negedge clk);
        vertex_valid = 1'b1;
        vertex_data  = data;
        vertex_side  = side;
        do @(posedge clk); while (vertex_ready !== 1'b1);
        @(negedge clk);
        vertex_valid = 1'b0;
        vertex_data  = 'x;
        vertex_side  = 'x;
    endtask

    function automatic logic [127:0] vertex(input logic [31:0] index, input logic [31:0] x);
        return {32'h3f00_0000, 32'h4000_0000, x, index};
    endfunction

    initial begin
        repeat (RESET_EDGES) @(posedge clk);
        #(PERIOD_NS * 0.3);
        rst_n = 1'b1;

        // Idle, then a configuration beat and one draw of eleven vertices
        repeat (12) @(posedge clk);
        send({304'h0, 16'h0007, 64'h0000_1000_0000_0000, 8'h0, 24'h00_00_00, 96'h0}, 16'h0010);
        send({vertex(32'd7, 32'h4040_0000), vertex(32'd3, 32'h3f80_0000),
              vertex(32'd2, 32'h4000_0000), vertex(32'd1, 32'h3f80_0000)}, 16'h000f);
        send({vertex(32'd9, 32'h4080_0000), vertex(32'd1, 32'h3f80_0000),
              vertex(32'd8, 32'h40a0_0000), vertex(32'd2, 32'h4000_0000)}, 16'h000f);
        send({128'h0, vertex(32'd5, 32'h40c0_0000), vertex(32'd7, 32'h4040_0000),
              vertex(32'd4, 32'h4100_0000)}, 16'h0027);

        // Both outputs stall while the draw comes through, then drain
        index_ready  = 1'b0;
        packed_ready = 1'b0;
        repeat (30) @(posedge clk);
        @(negedge clk);
        index_ready  = 1'b1;
        packed_ready = 1'b1;
        repeat (100) @(posedge clk);

        summary();
    end

endmodule
