// ============================================================================
// psw_rate_tb.sv  Throughput sweep over mesh-ordered index streams
// ============================================================================
`timescale 1ns/1ps

`include "tb/psw_tb_stimulus.sv"

module psw_rate_tb;

    import psw_tb_stimulus::*;

    // ========================================================================
    // Limits
    // ========================================================================
    localparam real RATE_GOAL    = 0.875;
    localparam int  STALL_LIMIT  = 2000;
    localparam int  QUIET_CYCLES = 32;
    localparam int  ERROR_LIMIT  = 10;
    localparam int  SINGLE_COUNT = 2048;
    localparam int  SINGLE_WARM  = 512;
    localparam int  SERIES_DRAWS = 24;
    localparam int  SERIES_WARM  = 6;

    // ========================================================================
    // Design under test
    // ========================================================================
    logic         clk;
    logic         rst_n;
    logic         vertex_valid;
    logic         vertex_ready;
    logic [511:0] vertex_data;
    logic [15:0]  vertex_side;
    logic         index_valid;
    logic         index_ready;
    logic [127:0] index_data;
    logic         packed_valid;
    logic         packed_ready;
    logic [255:0] packed_data;
    logic         packed_header;
    logic         scan_en;
    logic [15:0]  scan_in;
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
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================
    real   period_ns   = 0.0;
    int    seed        = 1;
    string only_case   = "";
    bit    hold_packed = 1'b0;
    bit    running     = 1'b0;

    int cycle         = 0;
    int errors        = 0;
    int last_progress = 0;
    int quiet_cycles  = 0;

    // Values seen at the coming edge, sampled at the falling edge before it
    logic         snap_vertex_valid  = 1'b0;
    logic         snap_vertex_ready  = 1'b0;
    logic [15:0]  snap_vertex_side   = '0;
    logic         snap_index_valid   = 1'b0;
    logic         snap_index_ready   = 1'b0;
    logic [127:0] snap_index_data    = '0;
    logic         snap_packed_valid  = 1'b0;
    logic         snap_packed_ready  = 1'b0;
    logic [255:0] snap_packed_data   = '0;
    logic         snap_packed_header = 1'b0;

    // Driver and expected outputs
    beat_t      drive_queue[$];
    bit [127:0] index_expected[$];
    bit [255:0] header_expected[$];

    // Counts of the current case
    int vertices_accepted = 0;
    int last_vertex_cycle = 0;

    // Results
    int    cases_planned  = 0;
    int    cases_measured = 0;
    int    cases_below    = 0;
    real   lowest_rate    = 2.0;
    string lowest_name    = "none";
    bit    verdict_given  = 1'b0;

    // Direct-mapped table of the sequential procedure, one entry per fold
    bit [19:0] table_tag[4096];
    bit [13:0] table_slot[4096];
    bit        table_valid[4096];
    int        slot_count = 0;

    // ========================================================================
    // Reporting
    // ========================================================================
    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void verdict();
        if (verdict_given) begin
            return;
        end
        verdict_given = 1'b1;
        if (cases_measured > 0) begin
            $display("FIGURE lowest_rate %0.3f %s", lowest_rate, lowest_name);
        end
        $display("FIGURE cases_measured %0d", cases_measured);
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE cases_below %0d", cases_below);
        if (cases_measured != cases_planned) begin
            $display("SWEEP FAIL: %0d of %0d cases measured, %0d below %0.3f, %0d output errors",
                     cases_measured, cases_planned, cases_below, RATE_GOAL, errors);
        end else if (errors > 0) begin
            $display("SWEEP FAIL: %0d output errors, %0d of %0d cases below %0.3f",
                     errors, cases_below, cases_planned, RATE_GOAL);
        end else if (cases_below > 0) begin
            $display("SWEEP FAIL: %0d of %0d cases below %0.3f", cases_below, cases_planned, RATE_GOAL);
        end else begin
            $display("SWEEP PASS");
        end
    endfunction

    // A run that stops before its verdict fails
    final begin
        if (!verdict_given) begin
            $display("SWEEP FAIL: simulation ended after %0d of %0d cases", cases_measured, cases_planned);
        end
    end

    // ========================================================================
    // Expected references
    // ========================================================================
    function automatic void start_segment();
        for (int entry = 0; entry < 4096; entry++) begin
            table_valid[entry] = 1'b0;
        end
        slot_count = 0;
    endfunction

    function automatic bit [15:0] reference(int unsigned index);
        bit [11:0] fold;
        bit [19:0] tag;
        fold = index[11:0] ^ index[23:12] ^ {4'b0000, index[31:24]};
        tag  = index[31:12];
        if (table_valid[fold] && table_tag[fold] == tag) begin
            return {2'b00, table_slot[fold]};
        end
        table_tag[fold]   = tag;
        table_slot[fold]  = 14'(slot_count);
        table_valid[fold] = 1'b1;
        slot_count++;
        return {2'b01, 14'(slot_count - 1)};
    endfunction

    // References of one draw in beats of eight, padded, with a beat of pads
    // after a count that is a multiple of eight
    function automatic void expect_draw(int unsigned stream[$]);
        bit [127:0] beat;
        int         position;
        start_segment();
        beat     = '1;
        position = 0;
        foreach (stream[vertex]) begin
            beat[16*position +: 16] = reference(stream[vertex]);
            position++;
            if (position == 8) begin
                index_expected.push_back(beat);
                beat     = '1;
                position = 0;
            end
        end
        index_expected.push_back(beat);
    endfunction

    function automatic bit [255:0] header_word(beat_t configuration, int draw_offset);
        bit [255:0] word;
        word          = '0;
        word[63:0]    = configuration.data[191:128];
        word[79:64]   = configuration.data[207:192] + 16'(draw_offset);
        word[127:96]  = configuration.data[31:0];
        word[159:128] = configuration.data[63:32];
        word[191:160] = configuration.data[95:64];
        word[199:192] = configuration.data[103:96];
        word[207:200] = configuration.data[111:104];
        word[215:208] = configuration.data[119:112];
        return word;
    endfunction

    // ========================================================================
    // Clock and cycle loop
    // ========================================================================
    initial begin
        clk = 1'b0;
        wait (period_ns > 0.0);
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // Inputs change a fifth of a period after the rising edge and every
    // signal is sampled at the falling edge, so that nothing depends on the
    // order of events at the edge itself.
    initial begin
        wait (period_ns > 0.0);
        forever begin
            @(posedge clk);
            #(period_ns * 0.2);
            edge_step();
            drive_step();
            @(negedge clk);
            sample_step();
        end
    end

    function automatic int lanes_of(bit [3:0] mask);
        int lanes;
        lanes = 0;
        while (lanes < 4 && mask[lanes]) begin
            lanes++;
        end
        return lanes;
    endfunction

    function automatic void check_index(logic [127:0] actual);
        bit [127:0] expected;
        if (index_expected.size() == 0) begin
            fail($sformatf("index beat %h arrived with none expected", actual));
            return;
        end
        expected = index_expected.pop_front();
        if (actual !== expected) begin
            fail($sformatf("index beat: expected %h, actual %h", expected, actual));
        end
    endfunction

    function automatic void check_packed(logic header, logic [255:0] actual);
        bit [255:0] expected;
        if ($isunknown(header) || $isunknown(actual)) begin
            fail($sformatf("unknown bits in a packed word: %b %h", header, actual));
            return;
        end
        if (!header) begin
            return;
        end
        if (header_expected.size() == 0) begin
            fail($sformatf("header word %h arrived with none expected", actual));
            return;
        end
        expected = header_expected.pop_front();
        if (actual !== expected) begin
            fail($sformatf("header word: expected %h, actual %h", expected, actual));
        end
    endfunction

    function automatic void edge_step();
        bit vertex_transfer;
        bit index_transfer;
        bit packed_transfer;

        cycle++;
        vertex_transfer = (snap_vertex_valid === 1'b1) && (snap_vertex_ready === 1'b1);
        index_transfer  = (snap_index_valid === 1'b1) && (snap_index_ready === 1'b1);
        packed_transfer = (snap_packed_valid === 1'b1) && (snap_packed_ready === 1'b1);

        if (vertex_transfer) begin
            void'(drive_queue.pop_front());
            last_progress = cycle;
            if (!snap_vertex_side[4] && lanes_of(snap_vertex_side[3:0]) > 0) begin
                vertices_accepted += lanes_of(snap_vertex_side[3:0]);
                last_vertex_cycle  = cycle;
            end
        end
        if (index_transfer) begin
            last_progress = cycle;
            check_index(snap_index_data);
        end
        if (packed_transfer) begin
            last_progress = cycle;
            check_packed(snap_packed_header, snap_packed_data);
        end

        if (snap_packed_valid === 1'b1) begin
            quiet_cycles = 0;
        end else begin
            quiet_cycles++;
        end
    endfunction

    function automatic void drive_step();
        vertex_valid = running && drive_queue.size() > 0;
        if (vertex_valid) begin
            vertex_data = drive_queue[0].data;
            vertex_side = drive_queue[0].side;
        end else begin
            vertex_data = '0;
            vertex_side = '0;
        end
        index_ready  = 1'b1;
        packed_ready = !hold_packed;
    endfunction

    function automatic void sample_step();
        if (running && ($isunknown(vertex_ready) || $isunknown(index_valid) || $isunknown(packed_valid))) begin
            fail($sformatf("unknown handshake output: vertex_ready %b index_valid %b packed_valid %b",
                           vertex_ready, index_valid, packed_valid));
        end
        snap_vertex_valid  = vertex_valid;
        snap_vertex_ready  = vertex_ready;
        snap_vertex_side   = vertex_side;
        snap_index_valid   = index_valid;
        snap_index_ready   = index_ready;
        snap_index_data    = index_data;
        snap_packed_valid  = packed_valid;
        snap_packed_ready  = packed_ready;
        snap_packed_data   = packed_data;
        snap_packed_header = packed_header;
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================
    function automatic beat_t vertex_beat(psw_mesh mesh, int unsigned stream[$], int first, int lanes,
                                          bit end_of_draw);
        beat_t beat;
        beat.gap  = 16'd0;
        beat.data = '0;
        beat.side = {10'd0, end_of_draw, 1'b0, lane_mask(lanes)};
        for (int lane = 0; lane < lanes; lane++) begin
            beat.data[128*lane +: 128] = mesh.lane(stream[first + lane]);
        end
        return beat;
    endfunction

    // One draw in full beats, the last beat partial from lane 0 when the
    // count is not a multiple of four
    function automatic void push_draw(psw_mesh mesh, int unsigned stream[$]);
        int lanes;
        for (int first = 0; first < stream.size(); first += 4) begin
            lanes = (stream.size() - first < 4) ? stream.size() - first : 4;
            drive_queue.push_back(vertex_beat(mesh, stream, first, lanes, first + lanes == stream.size()));
        end
        expect_draw(stream);
    endfunction

    function automatic beat_t push_config(psw_mesh mesh, psw_random source);
        beat_t     configuration;
        bit [63:0] stream_base;
        bit [15:0] draw_number;
        stream_base   = source.next();
        draw_number   = 16'(source.next());
        configuration = mesh.fitted_config(stream_base, draw_number, 0);
        drive_queue.push_back(configuration);
        return configuration;
    endfunction

    // Every case draws from its own generator, so that its stream does not
    // depend on the cases before it
    function automatic psw_random case_source(int number);
        psw_random source;
        source = new(64'(seed) * 64'd1000003 + 64'(number) * 64'd7919 + 64'd12345);
        return source;
    endfunction

    // ========================================================================
    // Measurement
    // ========================================================================
    function automatic bit stalled();
        return cycle - last_progress > STALL_LIMIT;
    endfunction

    task automatic time_out(string name);
        $display("TIMEOUT %s: %s", name,
                 $sformatf("no transfer for %0d cycles, %0d beats unsent, %0d index beats and %0d headers expected",
                           STALL_LIMIT, drive_queue.size(), index_expected.size(), header_expected.size()));
        verdict();
        $finish;
    endtask

    // Rate from the vertex at which `warm` vertices were accepted to the
    // last, then a wait until every expected output has left
    task automatic measure(string name, int warm);
        int  start_count;
        int  start_cycle;
        real rate;

        last_progress     = cycle;
        vertices_accepted = 0;
        running           = 1'b1;
        while (vertices_accepted < warm) begin
            @(negedge clk);
            if (stalled()) begin
                time_out(name);
            end
        end
        start_count = vertices_accepted;
        start_cycle = last_vertex_cycle;
        while (drive_queue.size() > 0) begin
            @(negedge clk);
            if (stalled()) begin
                time_out(name);
            end
        end
        running = 1'b0;
        rate    = real'(vertices_accepted - start_count) / (4.0 * real'(last_vertex_cycle - start_cycle));

        while (index_expected.size() > 0 || header_expected.size() > 0 || quiet_cycles < QUIET_CYCLES) begin
            @(negedge clk);
            if (stalled()) begin
                time_out(name);
            end
        end

        // The rate is rounded down to three decimals, so that a printed
        // 0.875 always passes. Every rate is a ratio of small integers, so
        // the tiny offset only absorbs the floating point error.
        rate = $floor(1000.0 * rate + 1.0e-6) / 1000.0;
        $display("RATE %s %0.3f", name, rate);
        cases_measured++;
        if (rate < RATE_GOAL) begin
            cases_below++;
        end
        if (rate < lowest_rate) begin
            lowest_rate = rate;
            lowest_name = name;
        end
    endtask

    // One configuration, then one draw of 2,048 indices
    task automatic run_single(string name, int number, int width, bit tiled, int split);
        psw_random   source;
        psw_mesh     mesh;
        beat_t       configuration;
        int unsigned stream[$];
        source = case_source(number);
        mesh   = new(source);
        mesh.build(SINGLE_COUNT, width, tiled, 32'(source.next()), split);
        stream        = mesh.stream;
        configuration = push_config(mesh, source);
        push_draw(mesh, stream);
        header_expected.push_back(header_word(configuration, 0));
        measure(name, SINGLE_WARM);
    endtask

    // Draws back to back after one configuration, each at its own base,
    // measured after the first six
    task automatic run_series(string name, int number, int count, int width, bit tiled, int split);
        psw_random   source;
        psw_mesh     mesh;
        beat_t       configuration;
        int unsigned stream[$];
        source = case_source(number);
        mesh   = new(source);
        for (int draw = 0; draw < SERIES_DRAWS; draw++) begin
            mesh.build(count, width, tiled, 32'(source.next()), split);
            stream = mesh.stream;
            if (draw == 0) begin
                configuration = push_config(mesh, source);
            end
            push_draw(mesh, stream);
            header_expected.push_back(header_word(configuration, draw));
        end
        measure(name, SERIES_WARM * count);
    endtask

    // ========================================================================
    // Case list
    // ========================================================================
    // A count of 0 is a single draw of 2,048 indices. A count of 99 ends
    // every draw with a beat of mask 0111.
    typedef struct {
        int count;
        int width;
        bit tiled;
        int split;
    } sweep_case_t;

    sweep_case_t sweep_cases[$];

    int wide_widths[12]  = '{127, 128, 129, 255, 256, 257, 511, 512, 513, 1023, 1024, 1025};
    int series_widths[6] = '{5, 9, 12, 16, 17, 33};
    int series_counts[4] = '{384, 544, 100, 99};

    function automatic string case_name(sweep_case_t sweep_case);
        string order;
        order = sweep_case.tiled ? "tiles" : "rows";
        if (sweep_case.count == 0) begin
            return $sformatf("%s_w%0d_s%0d", order, sweep_case.width, sweep_case.split);
        end
        return $sformatf("series%0d_%s_w%0d_s%0d", sweep_case.count, order, sweep_case.width,
                         sweep_case.split);
    endfunction

    function automatic void add_cases(int count, int width);
        for (int tiled = 0; tiled < 2; tiled++) begin
            for (int split = 0; split < 4; split++) begin
                sweep_cases.push_back('{count, width, 1'(tiled), split});
            end
        end
    endfunction

    task automatic run_sweep();
        string name;
        for (int width = 3; width <= 70; width++) begin
            add_cases(0, width);
        end
        foreach (wide_widths[position]) begin
            add_cases(0, wide_widths[position]);
        end
        foreach (series_counts[count_position]) begin
            foreach (series_widths[position]) begin
                add_cases(series_counts[count_position], series_widths[position]);
            end
        end
        cases_planned = sweep_cases.size();
        $display("SWEEP %0d cases, seed %0d", cases_planned, seed);

        // A run of one case still counts every case, so it never passes
        foreach (sweep_cases[number]) begin
            name = case_name(sweep_cases[number]);
            if (only_case != "" && name != only_case) begin
                continue;
            end
            if (sweep_cases[number].count == 0) begin
                run_single(name, number, sweep_cases[number].width, sweep_cases[number].tiled,
                           sweep_cases[number].split);
            end else begin
                run_series(name, number, sweep_cases[number].count, sweep_cases[number].width,
                           sweep_cases[number].tiled, sweep_cases[number].split);
            end
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        rst_n        = 1'b0;
        vertex_valid = 1'b0;
        vertex_data  = '0;
        vertex_side  = '0;
        index_ready  = 1'b1;
        packed_ready = 1'b1;
        scan_en      = 1'b0;
        scan_in      = '0;

        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.69;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("case=%s", only_case)) begin
            only_case = "";
        end
        hold_packed = $test$plusargs("hold_packed");

        // Reset of five periods, released away from the clock edge
        #(period_ns * 5.4);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);

        run_sweep();

        // Nothing more may leave after the last case
        repeat (64) @(negedge clk);
        verdict();
        $finish;
    end

endmodule
