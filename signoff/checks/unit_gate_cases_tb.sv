// ============================================================================
// unit_gate_cases_tb.sv  Wake-up and reset cases of the unit gates
// ============================================================================
`timescale 1ns/1ps

`include "tb/psw_tb_model.sv"

module unit_gate_cases_tb;

    import psw_tb_model::*;

    localparam real PERIOD_NS     = 0.69;
    localparam int  READY_LIMIT   = 200;
    localparam int  DRAIN_LIMIT   = 400;
    localparam int  CYCLE_LIMIT   = 60000;
    localparam int  ISOLATED_BEATS = 300;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         vertex_valid = 1'b0;
    logic         vertex_ready;
    logic [511:0] vertex_data = '0;
    logic [15:0]  vertex_side = '0;
    logic         index_valid;
    logic         index_ready = 1'b1;
    logic [127:0] index_data;
    logic         packed_valid;
    logic         packed_ready = 1'b1;
    logic [255:0] packed_data;
    logic         packed_header;
    logic [15:0]  scan_out;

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

    psw_model model = new();

    string case_name = "start";
    int    errors = 0;
    int    case_errors = 0;
    int    cycle = 0;
    int    index_beats = 0;
    int    packed_words = 0;
    bit    quiet = 1'b1;
    bit    judging = 1'b0;

    function automatic void fail(input string message);
        errors++;
        case_errors++;
        if (errors <= 20) begin
            $display("CASE %s FAIL: cycle %0d: %s", case_name, cycle, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    // Outputs are read at the rising edge, before the registers of that edge
    // update, so they are the values that transfer.
    always @(posedge clk) begin
        cycle++;
        if (cycle > CYCLE_LIMIT) begin
            fail("cycle limit reached");
            finish_run();
        end
        if (vertex_valid === 1'b1 && vertex_ready === 1'b1) begin
            model.accept(vertex_data, vertex_side);
        end
        if (judging) begin
            if ($isunknown({vertex_ready, index_valid, packed_valid})) begin
                fail($sformatf("unknown handshake: vertex_ready %b index_valid %b packed_valid %b",
                               vertex_ready, index_valid, packed_valid));
            end
            if (quiet && (index_valid === 1'b1 || packed_valid === 1'b1)) begin
                fail($sformatf("output valid before any input: index_valid %b packed_valid %b",
                               index_valid, packed_valid));
            end
            if (index_valid === 1'b1 && index_ready === 1'b1) begin
                compare_index();
            end
            if (packed_valid === 1'b1 && packed_ready === 1'b1) begin
                compare_packed();
            end
        end
    end

    function automatic void compare_index();
        bit [127:0] expected;
        if (model.index_expected.size() == 0) begin
            fail($sformatf("extra index beat %h", index_data));
            return;
        end
        expected = model.index_expected.pop_front();
        index_beats++;
        if (index_data !== expected) begin
            fail($sformatf("index beat %h, expected %h", index_data, expected));
        end
    endfunction

    function automatic void compare_packed();
        bit [256:0] expected;
        if (model.packed_expected.size() == 0) begin
            fail($sformatf("extra packed word %b %h", packed_header, packed_data));
            return;
        end
        expected = model.packed_expected.pop_front();
        packed_words++;
        void'(model.packed_draw.pop_front());
        void'(model.packed_word.pop_front());
        if ({packed_header, packed_data} !== expected) begin
            fail($sformatf("packed word %b %h, expected %b %h", packed_header, packed_data,
                           expected[256], expected[255:0]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Inputs change a fifth of a period after the rising edge.
    task automatic after_edge();
        @(posedge clk);
        #(PERIOD_NS * 0.2);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) after_edge();
    endtask

    // Offers one beat from the next edge on. With at_first_edge set, the
    // beat must transfer at that edge.
    task automatic send(input logic [511:0] data, input logic [15:0] side, input bit at_first_edge = 1'b0);
        int waited;
        quiet        = 1'b0;
        vertex_valid = 1'b1;
        vertex_data  = data;
        vertex_side  = side;
        waited       = 0;
        @(posedge clk);
        while (vertex_ready !== 1'b1) begin
            if (at_first_edge && waited == 0) begin
                fail("beat offered at the fourth edge after release not taken");
            end
            waited++;
            if (waited > READY_LIMIT) begin
                fail($sformatf("vertex_ready low for %0d cycles", READY_LIMIT));
                break;
            end
            @(posedge clk);
        end
        #(PERIOD_NS * 0.2);
        vertex_valid = 1'b0;
        vertex_data  = '0;
        vertex_side  = '0;
    endtask

    // rst_n is sampled low at exactly the given number of edges. The model
    // restarts at once, since every reset here starts from idle.
    task automatic pulse_reset(input int low_edges);
        after_edge();
        rst_n = 1'b0;
        model.reset();
        quiet = 1'b1;
        repeat (low_edges) @(posedge clk);
        #(PERIOD_NS * 0.2);
        rst_n = 1'b1;
    endtask

    task automatic drain(input int limit = DRAIN_LIMIT);
        int waited;
        waited = 0;
        while ((model.index_expected.size() != 0 || model.packed_expected.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        #(PERIOD_NS * 0.2);
        if (model.index_expected.size() != 0 || model.packed_expected.size() != 0) begin
            fail($sformatf("%0d index beats and %0d packed words undelivered after %0d cycles",
                           model.index_expected.size(), model.packed_expected.size(), limit));
        end
    endtask

    function automatic logic [127:0] vertex(input logic [31:0] index, input logic [31:0] x,
                                            input logic [31:0] y, input logic [31:0] z);
        return {z, y, x, index};
    endfunction

    function automatic logic [511:0] configuration(input logic [63:0] base, input logic [15:0] draw,
                                                   input logic [7:0] exponent);
        logic [511:0] data;
        data          = '0;
        data[31:0]    = 32'h3f80_0000;
        data[63:32]   = 32'h4000_0000;
        data[95:64]   = 32'h0000_0000;
        data[103:96]  = exponent;
        data[111:104] = exponent;
        data[119:112] = exponent;
        data[191:128] = base;
        data[207:192] = draw;
        return data;
    endfunction

    task automatic begin_case(input string name);
        case_name   = name;
        case_errors = 0;
    endtask

    task automatic end_case();
        if (case_errors == 0) begin
            $display("CASE %s PASS", case_name);
        end
        else begin
            $display("CASE %s FAIL: %0d errors", case_name, case_errors);
        end
    endtask

    function automatic void finish_run();
        $display("CASES %s: %0d errors, %0d cycles, %0d index beats and %0d packed words checked",
                 errors == 0 ? "PASS" : "FAIL", errors, cycle, index_beats, packed_words);
        $finish;
    endfunction

    // Side bands
    localparam logic [15:0] ONE_LANE    = 16'h0001;
    localparam logic [15:0] FOUR_LANES  = 16'h000f;
    localparam logic [15:0] END_OF_DRAW = 16'h0020;
    localparam logic [15:0] CONFIGURE   = 16'h0010;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    initial begin
        // Power-up reset, then a draw offered at the fourth edge after release
        begin_case("first_edge_after_power_up");
        repeat (5) @(posedge clk);
        #(PERIOD_NS * 0.2);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #(PERIOD_NS * 0.2);
        judging = 1'b1;
        send({384'h0, vertex(32'd21, 32'h3f80_0000, 32'h4000_0000, 32'h4040_0000)}, ONE_LANE | END_OF_DRAW, 1'b1);
        drain();
        end_case();

        // Single beats after long idle stretches
        begin_case("beats_after_idle");
        idle(12);
        send(configuration(64'h0123_4567_89ab_cdef, 16'h0100, 8'sd0), CONFIGURE);
        idle(12);
        send({vertex(32'd4, 32'h4080_0000, 32'h4000_0000, 32'h3f80_0000),
              vertex(32'd3, 32'h4040_0000, 32'h4000_0000, 32'h3f80_0000),
              vertex(32'd2, 32'h4000_0000, 32'h4000_0000, 32'h3f80_0000),
              vertex(32'd1, 32'h3f80_0000, 32'h4000_0000, 32'h3f80_0000)}, FOUR_LANES);
        idle(12);
        send({384'h0, vertex(32'd5, 32'h40a0_0000, 32'h4000_0000, 32'h3f80_0000)}, ONE_LANE);
        idle(12);
        send({384'h0, vertex(32'd2, 32'h4000_0000, 32'h4000_0000, 32'h3f80_0000)}, ONE_LANE | END_OF_DRAW);
        idle(15);
        send({384'h0, vertex(32'd9, 32'h4110_0000, 32'h4000_0000, 32'h3f80_0000)}, ONE_LANE | END_OF_DRAW);
        drain();
        end_case();

        // Reset of minimum length from idle after traffic
        begin_case("short_reset_from_idle");
        send(configuration(64'h0000_0000_0000_4000, 16'h0200, -8'sd4), CONFIGURE);
        send({vertex(32'd14, 32'h4640_0000, 32'h3f80_0000, 32'h4500_0000),
              vertex(32'd13, 32'h3f80_0000, 32'h4640_0000, 32'h3f80_0000),
              vertex(32'd12, 32'h4500_0000, 32'h3f80_0000, 32'h4640_0000),
              vertex(32'd11, 32'h3f80_0000, 32'h4500_0000, 32'h3f80_0000)}, FOUR_LANES);
        send({vertex(32'd18, 32'h4100_0000, 32'h4640_0000, 32'h3f80_0000),
              vertex(32'd17, 32'h4640_0000, 32'h3f80_0000, 32'h4640_0000),
              vertex(32'd16, 32'h3f80_0000, 32'h4500_0000, 32'h3f80_0000),
              vertex(32'd15, 32'h4500_0000, 32'h3f80_0000, 32'h4640_0000)}, FOUR_LANES | END_OF_DRAW);
        send('0, END_OF_DRAW);
        drain();
        idle(30);
        pulse_reset(2);
        idle(60);
        send({384'h0, vertex(32'd7, 32'h3f80_0000, 32'h3f80_0000, 32'h3f80_0000)}, ONE_LANE | END_OF_DRAW);
        drain();
        end_case();

        // Offer at the fourth edge after a reset of normal length
        begin_case("first_edge_after_reset");
        idle(10);
        pulse_reset(3);
        repeat (3) @(posedge clk);
        #(PERIOD_NS * 0.2);
        send({256'h0, vertex(32'd8, 32'h4000_0000, 32'h3f80_0000, 32'h3f80_0000),
              vertex(32'd6, 32'h3f80_0000, 32'h4000_0000, 32'h3f80_0000)}, 16'h0003 | END_OF_DRAW, 1'b1);
        drain();
        end_case();

        // Resets of minimum length at every cycle of a draw in flight. The
        // outputs are not judged from the first low edge to the logic reset,
        // because the data in flight is discarded there.
        begin_case("short_reset_mid_traffic");
        for (int offset = 0; offset < 40; offset++) begin
            send({vertex(32'd34, 32'h4640_0000, 32'h3f80_0000, 32'h4500_0000),
                  vertex(32'd33, 32'h3f80_0000, 32'h4640_0000, 32'h3f80_0000),
                  vertex(32'd32, 32'h4500_0000, 32'h3f80_0000, 32'h4640_0000),
                  vertex(32'd31, 32'h3f80_0000, 32'h4500_0000, 32'h3f80_0000)}, FOUR_LANES | END_OF_DRAW);
            idle(offset);
            judging = 1'b0;
            pulse_reset(2);
            repeat (2) @(posedge clk);
            #(PERIOD_NS * 0.2);
            judging = 1'b1;
            idle(40);
            send({384'h0, vertex(32'd7, 32'h3f80_0000, 32'h3f80_0000, 32'h3f80_0000)}, ONE_LANE | END_OF_DRAW);
            drain();
        end
        end_case();

        // An empty draw as the last input before idle
        begin_case("empty_draw_last");
        send({384'h0, vertex(32'd3, 32'h4000_0000, 32'h4000_0000, 32'h4000_0000)}, ONE_LANE | END_OF_DRAW);
        drain();
        idle(5);
        send('0, END_OF_DRAW);
        idle(50);
        if (model.packed_expected.size() != 0 || model.index_expected.size() != 0) begin
            fail($sformatf("%0d packed words and %0d index beats of the empty draw not sent after 50 cycles",
                           model.packed_expected.size(), model.index_expected.size()));
        end
        drain();
        end_case();

        // Isolated single-beat draws, each returning its position credit
        begin_case("isolated_draws");
        for (int draw = 0; draw < ISOLATED_BEATS; draw++) begin
            send({384'h0, vertex(32'(draw), 32'h3f80_0000 + 32'(draw << 12), 32'h4000_0000, 32'h3f80_0000)},
                 ONE_LANE | END_OF_DRAW);
            idle(20);
        end
        drain();
        end_case();

        finish_run();
    end

endmodule
