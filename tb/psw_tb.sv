// ============================================================================
// psw_tb.sv  Self-checking top-level testbench of the stream writer
// ============================================================================
`timescale 1ns/1ps

// The packages come first whatever order the files are given in
`include "tb/psw_tb_model.sv"
`include "tb/psw_tb_stimulus.sv"

module psw_tb;

    import psw_tb_model::*;
    import psw_tb_stimulus::*;

    // ========================================================================
    // Limits
    // ========================================================================
    localparam int STALL_LIMIT  = 6000;
    localparam int CYCLE_LIMIT  = 120000;
    localparam int ERROR_LIMIT  = 10;
    localparam int CASE_BEATS   = 16384;
    localparam int CASE_OUTPUTS = 32768;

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
    // Every variable starts from a stated value, because gate-level runs
    // fill uninitialized ones at random
    real       period_ns = 0.0;
    int        seed      = 1;
    string     test_name = "workload";
    psw_random random;
    psw_random timing;
    psw_model  model;
    psw_mesh   mesh;
    psw_ready  index_pattern;
    psw_ready  packed_pattern;

    int cycle         = 0;
    int errors        = 0;
    int last_progress = 0;
    bit judging       = 1'b0;
    bit quiet         = 1'b0;
    bit finished      = 1'b0;

    // Shadow of the reset synchronizer, sampled at every rising edge
    logic edge_reset           = 1'b0;
    bit   sync1                = 1'b1;
    bit   sync2                = 1'b1;
    bit   sync3                = 1'b1;
    bit   previous_logic_reset = 1'b0;
    int   logic_reset_edges    = 0;
    int   resets_seen          = 0;

    // Values seen at the coming edge, sampled at the falling edge before it
    logic         snap_vertex_valid  = 1'b0;
    logic         snap_vertex_ready  = 1'b0;
    logic [511:0] snap_vertex_data   = '0;
    logic [15:0]  snap_vertex_side   = '0;
    logic         snap_index_valid   = 1'b0;
    logic         snap_index_ready   = 1'b0;
    logic [127:0] snap_index_data    = '0;
    logic         snap_packed_valid  = 1'b0;
    logic         snap_packed_ready  = 1'b0;
    logic [255:0] snap_packed_data   = '0;
    logic         snap_packed_header = 1'b0;
    bit           snap_judged        = 1'b0;

    // What happened at the last edge
    bit edge_index_transfer  = 1'b0;
    bit edge_packed_transfer = 1'b0;
    bit edge_port_reset      = 1'b0;

    // Driver
    beat_t drive_queue[$];
    beat_t current_beat = '0;
    beat_t next_beat    = '0;
    bit    presenting   = 1'b0;
    bit    waiting      = 1'b0;
    int    gap_left     = 0;

    // Scoreboard counts
    int  index_beats        = 0;
    int  packed_words       = 0;
    int  index_since_reset  = 0;
    int  packed_since_reset = 0;
    int  beats_accepted     = 0;
    int  vertices_accepted  = 0;
    int  first_vertex_cycle = 0;
    int  last_vertex_cycle  = 0;
    real first_vertex_ns    = 0.0;
    real last_vertex_ns     = 0.0;

    // Beat style of the stimulus
    int          style_partial = 0;
    int          style_gap     = 0;
    int          style_gap_max = 1;
    bit          style_noise   = 1'b0;
    int          style_mask    = 0;
    bit          style_drop    = 1'b0;
    int unsigned indices[$];

    // Accepted beats, one bit for each {configuration, end of draw, open draw, mask}
    bit [127:0] mask_seen      = '0;
    int masked_beats           = 0;
    int masked_first_beats     = 0;
    bit first_since_reset      = 1'b0;

    string case_folder = "tests/cases/model";

    // ========================================================================
    // Reporting
    // ========================================================================
    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic string describe_index(logic [127:0] beat);
        string text;
        logic [15:0] reference;
        text = "";
        for (int position = 0; position < 8; position++) begin
            reference = beat[16*position +: 16];
            if ($isunknown(reference)) begin
                text = {text, " x"};
            end else if (reference == 16'hFFFF) begin
                text = {text, " pad"};
            end else if (reference[15:14] == 2'b00) begin
                text = {text, $sformatf(" hit %0d", reference[13:0])};
            end else if (reference[15:14] == 2'b01) begin
                text = {text, $sformatf(" new %0d", reference[13:0])};
            end else begin
                text = {text, $sformatf(" bad %h", reference)};
            end
        end
        return text;
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================
    function automatic void check_index(logic [127:0] actual);
        bit [127:0] expected;
        if (model.index_expected.size() == 0) begin
            fail($sformatf("index beat %0d arrived with none expected:%s", index_beats,
                           describe_index(actual)));
            index_beats++;
            return;
        end
        expected = model.index_expected.pop_front();
        if (actual !== expected) begin
            fail($sformatf("index beat %0d: expected %h (%s), actual %h (%s)", index_beats,
                           expected, describe_index(expected), actual, describe_index(actual)));
        end
        index_beats++;
        index_since_reset++;
    endfunction

    function automatic void check_packed(logic header, logic [255:0] actual);
        bit [256:0] expected;
        int         draw;
        int         word;
        int         first_bit;
        string      place;
        if (model.packed_expected.size() == 0) begin
            fail($sformatf("packed word %0d arrived with none expected: header %b data %h",
                           packed_words, header, actual));
            packed_words++;
            return;
        end
        expected = model.packed_expected.pop_front();
        draw     = model.packed_draw.pop_front();
        word     = model.packed_word.pop_front();
        if ({header, actual} !== expected) begin
            first_bit = -1;
            for (int bit_index = 255; bit_index >= 0; bit_index--) begin
                if (actual[bit_index] !== expected[bit_index]) begin
                    first_bit = bit_index;
                end
            end
            place = (word < 0) ? "header" : $sformatf("record word %0d", word);
            fail($sformatf({"packed word %0d (draw %0d, %s): packed_header expected %b actual %b, ",
                            "lowest differing bit %0d, expected %h, actual %h"},
                           packed_words, draw, place, expected[256], header, first_bit,
                           expected[255:0], actual));
        end
        packed_words++;
        packed_since_reset++;
    endfunction

    function automatic bit work_pending();
        return drive_queue.size() > 0 || presenting || waiting
               || model.index_expected.size() > 0 || model.packed_expected.size() > 0;
    endfunction

    // ========================================================================
    // Clock
    // ========================================================================
    initial begin
        clk = 1'b0;
        wait (period_ns > 0.0);
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // ========================================================================
    // Cycle loop
    // ========================================================================
    // Inputs change a fifth of a period after the rising edge, and every
    // signal is sampled at the falling edge, so nothing depends on the order
    // of events at the edge itself.
    initial begin
        wait (period_ns > 0.0);
        forever begin
            @(posedge clk);
            edge_reset = rst_n;
            #(period_ns * 0.2);
            edge_step();
            drive_step();
            @(negedge clk);
            sample_step();
        end
    end

    function automatic void note_mask(logic [15:0] side);
        bit [3:0] mask;
        mask = side[3:0];
        mask_seen[{side[4], side[5], model.draw_open, mask}] = 1'b1;
        if (mask != lane_mask(taken_lanes(mask))) begin
            masked_beats++;
            if (first_since_reset) begin
                masked_first_beats++;
            end
        end
        first_since_reset = 1'b0;
    endfunction

    function automatic void edge_step();
        bit logic_reset_edge;
        bit logic_reset_seen;
        bit discard;
        bit first_open_edge;
        bit vertex_transfer;
        bit index_transfer;
        bit packed_transfer;
        int lanes;

        cycle++;

        // Synchronizer shadow
        logic_reset_edge     = !sync3;
        edge_port_reset      = !sync2;
        discard              = (edge_reset !== 1'b1) || !sync1 || !sync2 || !sync3;
        first_open_edge      = previous_logic_reset && !logic_reset_edge;
        logic_reset_seen     = previous_logic_reset;
        previous_logic_reset = logic_reset_edge;
        sync3                = sync2;
        sync2                = sync1;
        sync1                = (edge_reset === 1'b1);
        if (logic_reset_edge) begin
            judging = 1'b1;
        end

        vertex_transfer = (snap_vertex_valid === 1'b1) && (snap_vertex_ready === 1'b1);
        index_transfer  = (snap_index_valid === 1'b1) && (snap_index_ready === 1'b1);
        packed_transfer = (snap_packed_valid === 1'b1) && (snap_packed_ready === 1'b1);
        edge_index_transfer  = index_transfer;
        edge_packed_transfer = packed_transfer;

        // Handshakes around reset
        if (judging && logic_reset_edge) begin
            if (vertex_transfer) begin
                fail("vertex beat transferred while the logic is in reset");
            end
            if (index_transfer) begin
                fail("index beat transferred while the logic is in reset");
            end
            if (packed_transfer) begin
                fail("packed word transferred while the logic is in reset");
            end
        end
        if (judging && first_open_edge && snap_vertex_ready !== 1'b1) begin
            fail("vertex_ready is not 1 at the fourth edge after the reset release");
        end

        // Input beat
        if (vertex_transfer) begin
            presenting    = 1'b0;
            last_progress = cycle;
            if (judging && !discard) begin
                note_mask(snap_vertex_side);
                model.accept(snap_vertex_data, snap_vertex_side);
                beats_accepted++;
                lanes = taken_lanes(snap_vertex_side[3:0]);
                if (!snap_vertex_side[4] && lanes > 0) begin
                    if (vertices_accepted == 0) begin
                        first_vertex_cycle = cycle;
                        first_vertex_ns    = $realtime;
                    end
                    vertices_accepted += lanes;
                    last_vertex_cycle  = cycle;
                    last_vertex_ns     = $realtime;
                end
            end
        end

        // Output streams
        if (index_transfer) begin
            last_progress = cycle;
            if (judging && !logic_reset_edge) begin
                check_index(snap_index_data);
            end
        end
        if (packed_transfer) begin
            last_progress = cycle;
            if (judging && !logic_reset_edge) begin
                check_packed(snap_packed_header, snap_packed_data);
            end
        end

        // The model restarts with the logic
        if (logic_reset_edge) begin
            if (!logic_reset_seen) begin
                resets_seen++;
            end
            model.reset();
            logic_reset_edges++;
            first_since_reset = 1'b1;
            index_since_reset  = 0;
            packed_since_reset = 0;
        end

        // Watchdog
        if (judging && work_pending() && cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf({"no transfer for %0d cycles with %0d beats to send, ",
                            "%0d index beats and %0d packed words expected"},
                           STALL_LIMIT, drive_queue.size() + int'(presenting) + int'(waiting),
                           model.index_expected.size(), model.packed_expected.size()));
            finish_run();
        end
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("run exceeded %0d cycles", CYCLE_LIMIT));
            finish_run();
        end
    endfunction

    function automatic void drive_step();
        if (!presenting && !waiting && drive_queue.size() > 0 && judging) begin
            next_beat = drive_queue.pop_front();
            gap_left  = int'(next_beat.gap);
            waiting   = 1'b1;
        end
        if (!presenting && waiting) begin
            if (gap_left == 0) begin
                current_beat = next_beat;
                presenting   = 1'b1;
                waiting      = 1'b0;
            end else begin
                gap_left--;
            end
        end

        vertex_valid = presenting;
        if (presenting) begin
            vertex_data = current_beat.data;
            vertex_side = current_beat.side;
        end else if (style_noise) begin
            vertex_data = timing.wide();
            vertex_side = 16'(timing.next());
        end else begin
            vertex_data = '0;
            vertex_side = '0;
        end
        index_ready  = index_pattern.next();
        packed_ready = packed_pattern.next();
    endfunction

    function automatic void sample_step();
        bit held;

        // Handshake hold rules
        if (snap_judged) begin
            if (snap_index_valid === 1'b1 && !edge_index_transfer && !edge_port_reset) begin
                held = (index_valid === 1'b1) && (index_data === snap_index_data);
                if (!held) begin
                    fail("index_valid or index_data changed before the transfer");
                end
            end
            if (snap_packed_valid === 1'b1 && !edge_packed_transfer && !edge_port_reset) begin
                held = (packed_valid === 1'b1) && (packed_data === snap_packed_data)
                       && (packed_header === snap_packed_header);
                if (!held) begin
                    fail("packed_valid, packed_data or packed_header changed before the transfer");
                end
            end
        end

        snap_vertex_valid  = vertex_valid;
        snap_vertex_ready  = vertex_ready;
        snap_vertex_data   = vertex_data;
        snap_vertex_side   = vertex_side;
        snap_index_valid   = index_valid;
        snap_index_ready   = index_ready;
        snap_index_data    = index_data;
        snap_packed_valid  = packed_valid;
        snap_packed_ready  = packed_ready;
        snap_packed_data   = packed_data;
        snap_packed_header = packed_header;
        snap_judged        = judging;

        // Known outputs after reset
        if (judging) begin
            if ($isunknown(vertex_ready) || $isunknown(index_valid) || $isunknown(packed_valid)) begin
                fail($sformatf("unknown handshake output: vertex_ready %b index_valid %b packed_valid %b",
                               vertex_ready, index_valid, packed_valid));
            end
            if (index_valid === 1'b1 && $isunknown(index_data)) begin
                fail($sformatf("unknown bits in a valid index beat: %h", index_data));
            end
            if (packed_valid === 1'b1 && ($isunknown(packed_data) || $isunknown(packed_header))) begin
                fail($sformatf("unknown bits in a valid packed word: %b %h", packed_header, packed_data));
            end
            if (quiet && (index_valid === 1'b1 || packed_valid === 1'b1)) begin
                fail($sformatf("output valid with no vertices sent: index_valid %b packed_valid %b",
                               index_valid, packed_valid));
            end
        end
    endfunction

    // ========================================================================
    // Sequencing helpers
    // ========================================================================
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // Asserts rst_n at a random phase after a rising edge for exactly the
    // given number of periods
    task automatic pulse_reset(int periods);
        real phase;
        @(posedge clk);
        phase = 0.05 + 0.9 * real'(timing.below(1000)) / 1000.0;
        #(phase * period_ns);
        rst_n = 1'b0;
        #(real'(periods) * period_ns);
        rst_n = 1'b1;
    endtask

    function automatic void flush_driver();
        drive_queue.delete();
        presenting = 1'b0;
        waiting    = 1'b0;
        gap_left   = 0;
    endfunction

    function automatic void push(beat_t beat);
        drive_queue.push_back(beat);
    endfunction

    function automatic beat_t styled(beat_t beat);
        if (style_gap > 0 && random.chance(style_gap)) begin
            beat.gap = 16'(random.range(1, style_gap_max));
        end
        if (style_noise) begin
            beat.side[15:6] = 10'(random.next());
        end
        if (style_mask > 0 && random.chance(style_mask)) begin
            beat = masked(beat);
        end
        return beat;
    endfunction

    // ========================================================================
    // Lane masks not contiguous from lane 0
    // ========================================================================
    function automatic bit [3:0] scrambled_mask(int lanes);
        bit [3:0] upper;
        if (lanes >= 3) begin
            return lane_mask(lanes);
        end
        upper = 4'(random.range(1, (1 << (3 - lanes)) - 1));
        return lane_mask(lanes) | (upper << (lanes + 1));
    endfunction

    // A mask with ones above its lowest 0 bit, and random data in the lanes
    // that the design must drop. The beat keeps its vertices, or with
    // style_drop loses some, so that full beats can take every such mask.
    function automatic beat_t masked(beat_t beat);
        int lanes;
        if (beat.side[4]) begin
            beat.side[3:0] = 4'(random.next());
            beat.side[5]   = random.coin();
            return beat;
        end
        lanes = taken_lanes(beat.side[3:0]);
        if (style_drop) begin
            lanes = random.range(0, (lanes < 2) ? lanes : 2);
        end
        beat.side[3:0] = scrambled_mask(lanes);
        for (int lane = lanes; lane < 4; lane++) begin
            beat.data[128*lane +: 64]      = random.next();
            beat.data[128*lane + 64 +: 64] = random.next();
        end
        return beat;
    endfunction

    // A vertex beat of exactly the given mask, whose taken lanes hold
    // indices[first] on
    function automatic beat_t mask_beat(int first, bit [3:0] mask, bit end_of_draw);
        beat_t beat;
        beat.gap  = 16'd0;
        beat.data = random.wide();
        beat.side = {10'd0, end_of_draw, 1'b0, mask};
        for (int lane = 0; lane < taken_lanes(mask); lane++) begin
            beat.data[128*lane +: 128] = mesh.lane(indices[first + lane]);
        end
        return beat;
    endfunction

    function automatic beat_t mask_config(bit [3:0] mask, bit end_of_draw);
        beat_t     beat;
        bit [63:0] stream_base;
        bit [15:0] draw_number;
        int        extra;
        stream_base = random.next();
        draw_number = 16'(random.next());
        extra       = random.range(-1, 2);
        beat        = mesh.fitted_config(stream_base, draw_number, extra);
        beat.data[127:120] = 8'(random.next());
        beat.data[511:208] = 304'(random.wide());
        beat.side[3:0]     = mask;
        beat.side[5]       = end_of_draw;
        return beat;
    endfunction

    // A draw of mesh vertices with one beat of the given mask after the
    // first vertices. The draw ends with that beat when it carries end of
    // draw, else after the vertices that follow it.
    function automatic void push_mask_draw(int leading, bit [3:0] mask, bit end_of_draw, int trailing);
        int          lanes;
        int          width;
        bit          tiled;
        int unsigned base;
        int unsigned stream[$];
        lanes = taken_lanes(mask);
        if (end_of_draw) begin
            trailing = 0;
        end
        width = random.range(9, 33);
        tiled = random.coin();
        base  = 32'(random.next());
        mesh.build(leading + lanes + trailing, width, tiled, base);
        stream = mesh.stream;
        if (leading > 0) begin
            indices = stream[0 : leading - 1];
            push_indices(1'b0);
        end
        indices = stream;
        push(mask_beat(leading, mask, end_of_draw));
        if (!end_of_draw) begin
            indices.delete();
            if (trailing > 0) begin
                indices = stream[leading + lanes : leading + lanes + trailing - 1];
            end
            push_indices(1'b1);
        end
    endfunction

    function automatic int masks_missing(int configuration);
        int missing;
        missing = 0;
        for (int end_of_draw = 0; end_of_draw < 2; end_of_draw++) begin
            for (int open = 0; open < 2; open++) begin
                for (int mask = 0; mask < 16; mask++) begin
                    missing += int'(!mask_seen[{1'(configuration), 1'(end_of_draw), 1'(open), 4'(mask)}]);
                end
            end
        end
        return missing;
    endfunction

    function automatic beat_t vertex_beat(int first, int lanes, bit end_of_draw);
        beat_t beat;
        beat.gap  = 16'd0;
        beat.data = '0;
        if (style_noise) begin
            beat.data = random.wide();
        end
        beat.side = {10'd0, end_of_draw, 1'b0, lane_mask(lanes)};
        for (int lane = 0; lane < lanes; lane++) begin
            beat.data[128*lane +: 128] = mesh.lane(indices[first + lane]);
        end
        return styled(beat);
    endfunction

    function automatic beat_t empty_beat(bit end_of_draw);
        beat_t beat;
        beat.gap  = 16'd0;
        beat.data = random.wide();
        beat.side = {10'd0, end_of_draw, 1'b0, 4'b0000};
        return styled(beat);
    endfunction

    // Sends the vertices of indices[] as beats, the first holding
    // first_lanes vertices when that is not 0
    function automatic void push_indices(bit end_of_draw, int first_lanes = 0);
        int position;
        int lanes;
        int remaining;
        position = 0;
        if (indices.size() == 0) begin
            if (end_of_draw) begin
                push(empty_beat(1'b1));
            end
            return;
        end
        while (position < indices.size()) begin
            remaining = indices.size() - position;
            lanes     = (remaining < 4) ? remaining : 4;
            if (position == 0 && first_lanes > 0 && first_lanes < lanes) begin
                lanes = first_lanes;
            end else if (lanes > 1 && style_partial > 0 && random.chance(style_partial)) begin
                lanes = random.range(1, lanes - 1);
            end
            push(vertex_beat(position, lanes, end_of_draw && position + lanes == indices.size()));
            position += lanes;
        end
    endfunction

    // Random draws are made one per statement, so that every simulator
    // builds the same stream for one seed
    function automatic void push_config(int extra = 0);
        bit [63:0] stream_base;
        bit [15:0] draw_number;
        stream_base = random.next();
        draw_number = 16'(random.next());
        push(styled(mesh.fitted_config(stream_base, draw_number, extra)));
    endfunction

    function automatic void push_mesh(int count, int width, bit tiled, bit with_config = 1'b1,
                                      int extra = 0, int split = 0);
        mesh.build(count, width, tiled, 32'(random.next()), split);
        if (with_config) begin
            push_config(extra);
        end
        indices = mesh.stream;
        push_indices(1'b1);
    endfunction

    function automatic void push_random_mesh(int count_low, int count_high, int width_low,
                                             int width_high, bit with_config = 1'b1);
        int count;
        int width;
        bit tiled;
        int extra;
        count = random.range(count_low, count_high);
        width = random.range(width_low, width_high);
        tiled = random.coin();
        extra = random.range(-1, 2);
        push_mesh(count, width, tiled, with_config, extra);
    endfunction

    // Distinct indices with random positions, so every vertex is new and
    // every record is long
    function automatic void push_scatter(int count);
        int unsigned base;
        bit [63:0]   stream_base;
        bit [15:0]   draw_number;
        base = 32'(random.next());
        indices.delete();
        for (int position = 0; position < count; position++) begin
            indices.push_back(base + position);
        end
        stream_base = random.next();
        draw_number = 16'(random.next());
        push(styled(config_beat(32'd0, 32'd0, 32'd0, 8'd0, 8'd0, 8'(-16), stream_base, draw_number)));
        push_indices(1'b1);
    endfunction

    function automatic void style_clean();
        style_partial = 0;
        style_gap     = 0;
        style_gap_max = 1;
        style_noise   = 1'b0;
        style_mask    = 0;
        style_drop    = 1'b0;
    endfunction

    function automatic void style_rough();
        style_partial = 15;
        style_gap     = 10;
        style_gap_max = 6;
        style_noise   = 1'b1;
    endfunction

    task automatic wait_for_driver();
        while (drive_queue.size() > 0 || presenting || waiting) begin
            @(negedge clk);
        end
    endtask

    task automatic drain();
        wait_for_driver();
        while (model.index_expected.size() > 0 || model.packed_expected.size() > 0) begin
            @(negedge clk);
        end
        wait_cycles(64);
    endtask

    function automatic void finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        $display("run %s seed %0d: %0d cycles, %0d beats accepted, %0d vertices (%0d new, %0d hit), %0d segments",
                 test_name, seed, cycle, beats_accepted, model.vertices_total, model.new_total,
                 model.hit_total, model.segment_starts);
        $display("run %s: %0d index beats and %0d packed words checked, %0d resets",
                 test_name, index_beats, packed_words, resets_seen);
        if (model.index_expected.size() > 0 || model.packed_expected.size() > 0) begin
            fail($sformatf("%0d index beats and %0d packed words never arrived",
                           model.index_expected.size(), model.packed_expected.size()));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    // Rate of the draws just pushed, in vertices per lane per cycle, from the
    // vertex at which `warm` of them were accepted to the last, so that the
    // queues' fill from empty does not count
    task automatic measure_rate(string name, int warm, inout real lowest);
        int  start;
        int  start_count;
        int  start_cycle;
        real rate;
        start = vertices_accepted;
        while (vertices_accepted < start + warm) begin
            @(negedge clk);
        end
        start_count = vertices_accepted;
        start_cycle = last_vertex_cycle;
        wait_for_driver();
        rate = real'(vertices_accepted - start_count) / (4.0 * real'(last_vertex_cycle - start_cycle));
        $display("workload %s: %0.3f vertices per lane per cycle", name, rate);
        if (rate < lowest) begin
            lowest = rate;
        end
    endtask

    // Draws of one mesh width back to back, each at its own base, with a
    // configuration before the first only
    function automatic void push_series(int draws, int count, int width, bit tiled, int split);
        push_mesh(count, width, tiled, 1'b1, 0, split);
        for (int draw = 1; draw < draws; draw++) begin
            push_mesh(count, width, tiled, 1'b0, 0, split);
        end
    endfunction

    // Sustained mesh traffic with ready outputs. The first part sets the power
    // window. The lowest rate over every part is the throughput.
    task automatic run_workload();
        real throughput;
        real lowest;
        style_clean();
        push_mesh(384,   9,   1'b0);
        push_mesh(1536,  17,  1'b1);
        push_mesh(4100,  129, 1'b0);
        push_mesh(384,   33,  1'b1);
        push_mesh(4100,  65,  1'b1);
        push_mesh(1536,  257, 1'b0);
        push_mesh(384,   65,  1'b0);
        push_mesh(1536,  9,   1'b1);
        wait_for_driver();
        throughput = real'(vertices_accepted) / (4.0 * real'(last_vertex_cycle - first_vertex_cycle + 1));
        $display("workload draws after a configuration each: %0.3f vertices per lane per cycle", throughput);
        $display("FIGURE workload_start_ns %0.0f", first_vertex_ns);
        $display("FIGURE workload_end_ns %0.0f", last_vertex_ns);
        $display("FIGURE cycles %0d", last_vertex_cycle - first_vertex_cycle + 1);
        lowest = throughput;

        // Draws back to back with no configuration between them, measured
        // after the first six
        push_series(16, 384, 9, 1'b0, 0);
        measure_rate("rows of width 9, split 0, 16 draws of 384 back to back", 6 * 384, lowest);
        push_series(16, 384, 12, 1'b1, 2);
        measure_rate("tiles of width 12, split 2, 16 draws of 384 back to back", 6 * 384, lowest);
        push_series(16, 384, 5, 1'b0, 0);
        measure_rate("rows of width 5, split 0, 16 draws of 384 back to back", 6 * 384, lowest);

        // Widths at which the low four fold bits alone put two vertices of
        // a quad in one bank, quads split along either diagonal
        push_mesh(1024, 15, 1'b0, 1'b1, 0, 2);
        measure_rate("rows of width 15, split 2", 256, lowest);
        push_mesh(1024, 15, 1'b1, 1'b1, 0, 2);
        measure_rate("tiles of width 15, split 2", 256, lowest);
        push_mesh(1024, 16, 1'b0, 1'b1, 0, 1);
        measure_rate("rows of width 16, split 1", 256, lowest);
        push_mesh(1024, 16, 1'b1, 1'b1, 0, 1);
        measure_rate("tiles of width 16, split 1", 256, lowest);
        push_mesh(1024, 17, 1'b0, 1'b1, 0, 3);
        measure_rate("rows of width 17, split 3", 256, lowest);
        push_mesh(1024, 18, 1'b0, 1'b1, 0, 0);
        measure_rate("rows of width 18, split 0", 256, lowest);
        push_mesh(1024, 32, 1'b1, 1'b1, 0, 1);
        measure_rate("tiles of width 32, split 1", 256, lowest);
        push_mesh(1024, 64, 1'b0, 1'b1, 0, 1);
        measure_rate("rows of width 64, split 1", 256, lowest);
        drain();
        $display("FIGURE lane_throughput %0.3f", lowest);
    endtask

    // Clock running with no vertices
    task automatic run_idle();
        int  start;
        real start_ns;
        quiet    = 1'b1;
        start    = cycle;
        start_ns = $realtime;
        wait_cycles(3000);
        $display("FIGURE idle_cycles %0d", cycle - start);
        $display("FIGURE idle_start_ns %0.0f", start_ns);
        $display("FIGURE idle_end_ns %0.0f", $realtime);
        quiet = 1'b0;
    endtask

    // Holds one output stream off until the input stops, then checks that
    // the design held at least the given number of undelivered items
    task automatic check_fill(bit index_side, int minimum);
        int quiet_cycles;
        int last_beats;
        int outstanding;
        quiet_cycles = 0;
        last_beats   = beats_accepted;
        while (quiet_cycles < 300) begin
            @(negedge clk);
            if (beats_accepted != last_beats) begin
                quiet_cycles = 0;
                last_beats   = beats_accepted;
            end else begin
                quiet_cycles++;
            end
            if (drive_queue.size() == 0 && !presenting && !waiting) begin
                fail("the input never stalled with an output held off");
                return;
            end
        end
        if (index_side) begin
            outstanding = 8 * model.index_expected.size() + model.index_fill;
            $display("input stalled with %0d references undelivered", outstanding);
        end else begin
            outstanding = model.packed_expected.size();
            $display("input stalled with %0d packed words undelivered", outstanding);
        end
        if (outstanding < minimum) begin
            fail($sformatf("the input stalled with %0d items undelivered, fewer than the %0d the buffer holds",
                           outstanding, minimum));
        end
    endtask

    // Index stream stalls, including stretches that fill the index buffer
    task automatic run_index_stall();
        style_clean();
        index_pattern.set(READY_RANDOM, 0);
        push_mesh(4100, 17, 1'b1);
        push_mesh(4100, 65, 1'b0);
        check_fill(1'b1, 2048);
        index_pattern.set(READY_ALWAYS);
        wait_for_driver();
        index_pattern.set(READY_TOGGLE);
        push_mesh(1536, 17, 1'b1);
        push_mesh(384, 9, 1'b0);
        wait_for_driver();
        index_pattern.set(READY_RANDOM, 30);
        push_mesh(4100, 33, 1'b0);
        wait_for_driver();
        index_pattern.set(READY_STRETCH, 50, 1500, 300);
        push_mesh(4100, 65, 1'b1);
        push_mesh(1536, 257, 1'b0);
        wait_for_driver();
        style_rough();
        index_pattern.set(READY_MIXED, 50, 200);
        push_mesh(1536, 129, 1'b1);
        for (int draw = 0; draw < 12; draw++) begin
            push_random_mesh(1, 64, 9, 40);
        end
        drain();
    endtask

    // Packed stream stalls, with long records so the staging buffer fills
    task automatic run_packed_stall();
        style_clean();
        packed_pattern.set(READY_RANDOM, 0);
        push_scatter(8000);
        check_fill(1'b0, 512);
        packed_pattern.set(READY_ALWAYS);
        wait_for_driver();
        packed_pattern.set(READY_TOGGLE);
        push_scatter(2000);
        push_mesh(1536, 17, 1'b1);
        wait_for_driver();
        packed_pattern.set(READY_STRETCH, 50, 1500, 200);
        push_scatter(4000);
        wait_for_driver();
        packed_pattern.set(READY_RANDOM, 25);
        push_mesh(4100, 33, 1'b0);
        push_scatter(1000);
        wait_for_driver();
        style_rough();
        packed_pattern.set(READY_MIXED, 50, 200);
        push_mesh(1536, 129, 1'b1);
        for (int draw = 0; draw < 12; draw++) begin
            push_random_mesh(1, 64, 9, 40);
        end
        drain();
    endtask

    // FP32 patterns that reach every branch of the conversion
    function automatic bit [31:0] extreme_value();
        bit [31:0] values[18] = '{
            32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
            32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0001, 32'h7F80_0001,
            32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h0080_0000, 32'h8080_0000, 32'h3F80_0000,
            32'hBF80_0000, 32'h4B80_0000, 32'h3580_0000
        };
        if (random.chance(25)) begin
            return 32'(random.next());
        end
        return values[random.below(18)];
    endfunction

    function automatic bit [7:0] extreme_exponent();
        bit [7:0] values[12] = '{
            8'h80, 8'h81, 8'd156, 8'd236, 8'd248, 8'd255, 8'd0, 8'd1, 8'd8, 8'd20, 8'd100, 8'd127
        };
        if (random.chance(30)) begin
            return 8'(random.next());
        end
        return values[random.below(12)];
    endfunction

    function automatic beat_t extreme_config();
        beat_t     beat;
        bit [31:0] minimum[3];
        bit [7:0]  exponent[3];
        bit [63:0] stream_base;
        bit [15:0] draw_number;
        for (int axis = 0; axis < 3; axis++) begin
            minimum[axis]  = extreme_value();
            exponent[axis] = extreme_exponent();
        end
        stream_base = random.next();
        draw_number = 16'(random.next());
        beat = config_beat(minimum[0], minimum[1], minimum[2], exponent[0], exponent[1], exponent[2],
                           stream_base, draw_number);
        beat.data[127:120] = 8'(random.next());
        beat.data[511:208] = 304'(random.wide());
        beat.side[3:0]     = 4'(random.next());
        beat.side[5]       = random.coin();
        return styled(beat);
    endfunction

    // A vertex beat of explicit coordinates, to reach values that no mesh has
    function automatic beat_t coordinate_beat(int lanes, bit end_of_draw, bit [31:0] x[4],
                                              bit [31:0] y[4], bit [31:0] z[4]);
        beat_t beat;
        beat.gap  = 16'd0;
        beat.data = '0;
        beat.side = {10'd0, end_of_draw, 1'b0, lane_mask(lanes)};
        for (int lane = 0; lane < lanes; lane++) begin
            beat.data[128*lane +: 128] = {z[lane], y[lane], x[lane], 32'(random.next())};
        end
        return styled(beat);
    endfunction

    function automatic void push_fixed_config(bit [31:0] minimum, bit [7:0] exponent,
                                              bit [15:0] draw_number);
        push(styled(config_beat(minimum, minimum, minimum, exponent, exponent, exponent,
                                random.next(), draw_number)));
    endfunction

    function automatic void push_count(int count, bit end_of_draw);
        int          width;
        bit          tiled;
        int unsigned base;
        width = random.range(9, 33);
        tiled = random.coin();
        base  = 32'(random.next());
        mesh.build(count, width, tiled, base);
        indices = mesh.stream;
        push_indices(end_of_draw);
    endfunction

    function automatic void config_sequence();
        bit [31:0] x[4];
        bit [31:0] y[4];
        bit [31:0] z[4];
        int        exponent;
        longint    quotient;
        longint    near;
        longint    fine;

        // Reset configuration, then back-to-back configuration beats
        push_count(10, 1'b1);
        push_config();
        push_config(1);
        push(extreme_config());
        push_mesh(40, 9, 1'b0);

        // A configuration beat inside an open draw closes it
        push_count(13, 1'b0);
        push_config();
        push_count(22, 1'b0);
        push(extreme_config());
        push_count(3, 1'b1);

        // Draws with no vertices
        push(empty_beat(1'b1));
        push(empty_beat(1'b1));
        push_config();
        push(empty_beat(1'b1));

        // Empty beats without flags, between and inside draws
        push(empty_beat(1'b0));
        push_count(6, 1'b0);
        push(empty_beat(1'b0));
        push(empty_beat(1'b0));
        push_count(5, 1'b0);
        push(empty_beat(1'b1));

        // Partial last beats and partial beats mid-draw
        for (int count = 1; count <= 11; count++) begin
            push_count(count, 1'b1);
        end
        style_partial = 60;
        for (int count = 5; count <= 40; count += 7) begin
            push_count(count, 1'b1);
        end
        style_partial = 0;

        // Counts that are multiples of eight
        for (int count = 8; count <= 32; count += 8) begin
            push_count(count, 1'b1);
        end
        push_count(64, 1'b1);

        // Draw number wraps
        push_fixed_config(32'd0, 8'd0, 16'hFFFE);
        push_count(4, 1'b1);
        push_count(4, 1'b1);
        push_count(4, 1'b1);

        // Ties and near ties of the rounding, on several grid exponents
        for (int round = 0; round < 12; round++) begin
            exponent = random.range(-6, 6);
            push_fixed_config(32'd0, 8'(exponent), 16'(round));
            for (int beat = 0; beat < 3; beat++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    quotient = longint'(random.range(0, 4000));
                    near     = longint'(random.below(3));
                    fine     = longint'(random.range(1, 15));
                    x[lane]  = fp32(2 * quotient + 1, 1 - exponent);
                    y[lane]  = fp32(256 * quotient + 127 + near, 8 - exponent);
                    z[lane]  = fp32((256 * quotient + 128) * 16 + fine, 12 - exponent);
                end
                push(coordinate_beat(4, beat == 2, x, y, z));
            end
        end

        // Extreme coordinates and configurations
        for (int round = 0; round < 24; round++) begin
            push(extreme_config());
            for (int beat = 0; beat < 2; beat++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    x[lane] = extreme_value();
                    y[lane] = extreme_value();
                    z[lane] = extreme_value();
                end
                push(coordinate_beat(random.range(1, 4), beat == 1, x, y, z));
            end
        end

        // Coordinates below the minimum and past the grid
        push_fixed_config(32'h4480_0000, 8'd0, 16'd7);
        for (int lane = 0; lane < 4; lane++) begin
            x[lane] = 32'h4000_0000;
            y[lane] = 32'h4F00_0000;
            z[lane] = 32'hC700_0000;
        end
        push(coordinate_beat(4, 1'b1, x, y, z));
    endfunction

    task automatic run_config();
        style_clean();
        config_sequence();
        drain();
        style_rough();
        index_pattern.set(READY_MIXED, 50, 30);
        packed_pattern.set(READY_MIXED, 50, 30);
        config_sequence();
        drain();
    endtask

    // Vertex 16,383 hits in the old segment, vertex 16,384 starts a new one
    function automatic void push_segment_case(int first_lanes);
        int unsigned anchor;
        mesh.build(16380, 65, 1'b0, 32'(random.next()));
        indices = mesh.stream;
        anchor  = {24'(random.next()), 8'h00};
        indices.push_back(anchor);
        indices.push_back(anchor + 1);
        indices.push_back(anchor + 2);
        indices.push_back(anchor);
        indices.push_back(anchor + 1);
        indices.push_back(anchor);
        indices.push_back(anchor + 1);
        indices.push_back(anchor + 2);
        for (int extra = 0; extra < 9; extra++) begin
            indices.push_back(indices[extra]);
        end
        push_config();
        push_indices(1'b1, first_lanes);
    endfunction

    task automatic run_segment();
        style_clean();
        push_mesh(24576, 65, 1'b0);
        push_segment_case(0);
        push_segment_case(2);

        // Tiny draws back to back, some starting with the last index before
        for (int draw = 0; draw < 60; draw++) begin
            if (random.chance(20)) begin
                push_config();
            end
            if (draw > 0 && random.chance(40)) begin
                indices = '{indices[indices.size() - 1]};
                for (int extra = random.range(0, 4); extra > 0; extra--) begin
                    indices.push_back(indices[0] + 32'(random.range(1, 9)));
                end
                push_indices(1'b1);
            end else begin
                push_count(random.range(1, 5), 1'b1);
            end
        end
        drain();
    endtask

    // Repeated indices against the hash rules, with timing variants
    function automatic void push_group(int unsigned group[$], int lanes_per_beat, int gap_before_last);
        beat_t beat;
        int    position;
        int    lanes;
        bit    last;
        position = 0;
        while (position < group.size()) begin
            lanes = group.size() - position;
            if (lanes > lanes_per_beat) begin
                lanes = lanes_per_beat;
            end
            if (gap_before_last >= 0 && position + lanes == group.size() && lanes > 1) begin
                lanes = lanes - 1;
            end
            last    = position + lanes == group.size();
            indices = group[position : position + lanes - 1];
            beat    = vertex_beat(0, lanes, last);
            if (gap_before_last >= 0 && last) begin
                beat.gap = 16'(gap_before_last);
            end
            push(beat);
            position += lanes;
        end
    endfunction

    function automatic void repeat_sequence();
        int unsigned first;
        int unsigned second;
        int unsigned third;
        int unsigned group[$];

        // The second draw starts with the last index of the first
        push_mesh(384, 9, 1'b0);
        indices = '{mesh.stream[mesh.stream.size() - 1], mesh.stream[0], mesh.stream[1]};
        push_indices(1'b1);
        group = '{32'h100, 32'h200, 32'h300};
        push_group(group, 4, -1);
        group = '{32'h300, 32'h400};
        push_group(group, 4, -1);
        group = '{32'h400};
        push_group(group, 1, -1);
        group = '{32'h400, 32'h400, 32'h500};
        push_group(group, 4, -1);

        // X, Y, X in one bank and set, in one beat, across beats and with gaps
        for (int variant = -1; variant <= 6; variant++) begin
            for (int lanes = 1; lanes <= 4; lanes++) begin
                first  = 32'(random.next());
                second = fold_alias(first, 20'(random.range(1, (1 << 20) - 1)));
                third  = fold_alias(first, 20'(random.range(1, (1 << 20) - 1)));
                group  = '{first, second, first};
                push_group(group, lanes, variant);
                group  = '{first, second, third, first, second, second, first};
                push_group(group, lanes, variant);
                group  = '{first, first, second, first, third, third, first, first};
                push_group(group, lanes, variant);
            end
        end

        // Equal indices at every distance of the forwarding window
        for (int distance = 1; distance <= 12; distance++) begin
            first = 32'(random.next());
            group = '{first};
            for (int filler = 1; filler < distance; filler++) begin
                group.push_back(first + 32'(filler * 17));
            end
            group.push_back(first);
            group.push_back(fold_alias(first, 20'h5));
            group.push_back(first);
            for (int gap = -1; gap <= 6; gap += 7) begin
                push_group(group, 4, gap);
            end
        end

        // Four lanes on one bank, on one set and on one index
        for (int round = 0; round < 8; round++) begin
            first = 32'(random.next());
            group = '{first, bank_mate(first, 1), bank_mate(first, 2), bank_mate(first, 3),
                      first, bank_mate(first, 1), fold_alias(first, 20'h1), first,
                      first, first, first, first};
            push_group(group, 4, -1);
        end
    endfunction

    task automatic run_repeat();
        int unsigned first;
        style_clean();
        repeat_sequence();
        drain();
        index_pattern.set(READY_RANDOM, 50);
        packed_pattern.set(READY_RANDOM, 50);
        repeat_sequence();
        drain();
        index_pattern.set(READY_TOGGLE);
        packed_pattern.set(READY_MIXED, 50, 20);
        repeat_sequence();
        drain();

        // Followers held back long after their leaders
        index_pattern.set(READY_ALWAYS);
        packed_pattern.set(READY_ALWAYS);
        first = 32'(random.next());
        indices = '{first};
        push_indices(1'b0);
        push(styled(empty_beat(1'b0)));
        indices = '{first, first + 1, first};
        push_indices(1'b1);
        drive_queue[drive_queue.size() - 1].gap = 16'd100;
        wait_for_driver();
        index_pattern.set(READY_STRETCH, 50, 600, 200);
        for (int round = 0; round < 3; round++) begin
            push_random_mesh(3000, 3000, 9, 33);
            repeat_sequence();
        end
        drain();
    endtask

    // Resets at random phases in mid-traffic
    task automatic run_reset();
        int periods;
        int resets_before;
        int wait_limit;
        style_rough();
        index_pattern.set(READY_MIXED, 50, 40);
        packed_pattern.set(READY_MIXED, 50, 40);
        reset_phase(0);
        for (int phase = 1; phase <= 7; phase++) begin
            wait_cycles(random.range(200, 900));
            if (phase == 4) begin
                index_pattern.set(READY_RANDOM, 0);
                packed_pattern.set(READY_RANDOM, 0);
                wait_cycles(300);
            end
            periods = 3;
            if (phase % 2 == 0) begin
                periods = random.range(4, 12);
            end
            resets_before = logic_reset_edges;
            pulse_reset(periods);
            while (logic_reset_edges == resets_before) begin
                @(negedge clk);
            end
            flush_driver();
            index_pattern.set(READY_MIXED, 50, 40);
            packed_pattern.set(READY_MIXED, 50, 40);
            reset_phase(phase);

            // The first beat after the reset must be processed
            wait_limit = 0;
            while (index_since_reset == 0 || packed_since_reset < 2) begin
                @(negedge clk);
                wait_limit++;
                if (wait_limit > 4000) begin
                    fail($sformatf("the first draw after reset %0d gave no output", phase));
                    break;
                end
            end
        end
        drain();
    endtask

    function automatic void reset_phase(int phase);
        if (phase % 2 == 0) begin
            push_count(random.range(1, 4), 1'b1);
        end else begin
            push_config();
            push_count(random.range(1, 30), 1'b1);
        end
        push_random_mesh(1536, 1536, 9, 65);
        push_random_mesh(384, 384, 9, 257, phase % 3 != 0);
        push_count(random.range(1, 200), 1'b0);
        push_config();
        push_random_mesh(4100, 4100, 9, 65);
    endfunction

    // Everything mixed, with gaps and both outputs stalling
    task automatic run_random(int mask_percent = 0);
        int          choice;
        int          sent;
        int          count;
        int          lanes;
        int          gap;
        int unsigned first;
        style_rough();
        style_mask = mask_percent;
        index_pattern.set(READY_MIXED, 50, 120);
        packed_pattern.set(READY_MIXED, 50, 120);
        sent = 0;
        while (sent < 9000) begin
            choice = random.below(100);
            if (choice < 30) begin
                push_random_mesh(1, 3000, 9, 257, !random.chance(25));
                sent += mesh.stream.size();
            end else if (choice < 45) begin
                count = random.range(1, 40);
                push_count(count, !random.chance(25));
                sent += indices.size();
            end else if (choice < 55) begin
                push(extreme_config());
            end else if (choice < 62) begin
                push(empty_beat(random.coin()));
            end else if (choice < 70) begin
                push_scatter(random.range(1, 300));
                sent += indices.size();
            end else if (choice < 80) begin
                first = 32'(random.next());
                indices = '{first, fold_alias(first, 20'(random.next())), first,
                            bank_mate(first, 1), first};
                lanes = random.range(1, 4);
                gap   = random.range(-1, 6);
                push_group(indices, lanes, gap);
            end else if (choice < 90) begin
                push_config(random.range(-1, 2));
            end else begin
                style_partial = random.range(0, 60);
                style_gap     = random.range(0, 40);
                style_gap_max = random.range(1, 20);
            end
        end
        drain();
    endtask

    // Every lane mask, with and without end of draw, in every place
    task automatic run_masks();
        int unsigned stream[$];
        int          resets_before;
        int          wait_limit;
        int          missing;
        int          leading;
        int          trailing;
        style_clean();

        // First beats after power-up
        push(mask_beat(0, 4'b0110, 1'b0));
        push_mask_draw(0, 4'b1101, 1'b1, 0);

        // Vertex beats at a draw start and in mid-draw
        for (int mask = 0; mask < 16; mask++) begin
            for (int end_of_draw = 0; end_of_draw < 2; end_of_draw++) begin
                leading  = random.range(1, 9);
                trailing = random.range(0, 6);
                push_mask_draw(0, 4'(mask), end_of_draw != 0, trailing + 1);
                push_mask_draw(leading, 4'(mask), end_of_draw != 0, trailing);
            end
        end

        // Configuration beats that end a draw, and between draws
        for (int mask = 0; mask < 16; mask++) begin
            for (int end_of_draw = 0; end_of_draw < 2; end_of_draw++) begin
                push_count(random.range(1, 9), 1'b0);
                push(mask_config(4'(mask), end_of_draw != 0));
                push(mask_config(4'(15 - mask), end_of_draw == 0));
                push_count(random.range(1, 9), 1'b1);
            end
        end
        drain();

        // Segment starts inside a masked beat, at the start of one and at a
        // configuration beat, in one draw with masked partial beats
        mesh.build(3 * SEGMENT_VERTICES, 65, 1'b0, 32'(random.next()));
        stream = mesh.stream;
        push_config();
        style_partial = 40;
        style_mask    = 50;
        indices = stream[0 : SEGMENT_VERTICES - 2];
        push_indices(1'b0);
        indices = stream;
        push(mask_beat(SEGMENT_VERTICES - 1, 4'b1011, 1'b0));
        indices = stream[SEGMENT_VERTICES + 1 : 2 * SEGMENT_VERTICES - 1];
        push_indices(1'b0);
        push(mask_beat(0, 4'b0100, 1'b0));
        indices = stream;
        push(mask_beat(2 * SEGMENT_VERTICES, 4'b1101, 1'b0));
        indices = stream[2 * SEGMENT_VERTICES + 1 : 3 * SEGMENT_VERTICES - 1];
        push_indices(1'b0);
        push(mask_config(4'b1010, 1'b1));
        push_count(random.range(1, 9), 1'b1);
        drain();

        // Resets in mid-traffic, each followed by a masked beat
        style_partial = 30;
        style_mask    = 20;
        index_pattern.set(READY_MIXED, 50, 40);
        packed_pattern.set(READY_MIXED, 50, 40);
        for (int round = 0; round < 4; round++) begin
            push_random_mesh(1536, 4100, 9, 65);
            wait_cycles(random.range(100, 600));
            resets_before = logic_reset_edges;
            pulse_reset((round == 3) ? 7 : 3);
            while (logic_reset_edges == resets_before) begin
                @(negedge clk);
            end
            flush_driver();
            case (round)
                0:       push(mask_beat(0, 4'b0110, 1'b0));
                1:       push(mask_beat(0, 4'b1010, 1'b1));
                2:       push_mask_draw(0, 4'b1011, 1'b0, random.range(1, 6));
                default: push(mask_config(4'b1101, 1'b1));
            endcase
            push_count(random.range(1, 30), 1'b1);
            wait_limit = 0;
            while (index_since_reset == 0 || packed_since_reset < 2) begin
                @(negedge clk);
                wait_limit++;
                if (wait_limit > 4000) begin
                    fail($sformatf("the first draw after reset %0d gave no output", round + 1));
                    break;
                end
            end
        end
        drain();

        // The stimulus must have reached every case
        $display("run masks: %0d beats with a mask not contiguous from lane 0, %0d of them first after a reset",
                 masked_beats, masked_first_beats);
        missing = masks_missing(0) + masks_missing(1);
        if (missing > 0) begin
            fail($sformatf("%0d of the 128 cases of configuration bit, end of draw, open draw and mask were not sent",
                           missing));
        end
        if (masked_first_beats < 5) begin
            fail($sformatf("%0d masked beats came first after a reset, 5 were sent", masked_first_beats));
        end
    endtask

    // Random traffic in which every beat takes a mask not contiguous from
    // lane 0 at a rate of 15%
    task automatic run_masks_random();
        int kinds;
        style_drop = 1'b1;
        run_random(15);
        kinds = 0;
        for (int mask = 0; mask < 16; mask++) begin
            if (mask != lane_mask(taken_lanes(4'(mask)))
                && (mask_seen[{3'b000, 4'(mask)}] || mask_seen[{3'b001, 4'(mask)}]
                    || mask_seen[{3'b010, 4'(mask)}] || mask_seen[{3'b011, 4'(mask)}])) begin
                kinds++;
            end
        end
        $display("run masks_random: %0d beats with a mask not contiguous from lane 0, %0d of the 11 such masks",
                 masked_beats, kinds);
        if (kinds < 11 || masked_beats < 200) begin
            fail($sformatf("only %0d masked beats and %0d of the 11 masks were sent", masked_beats, kinds));
        end
    endtask

    // Streams from the Python reference model
    logic [527:0] case_input[CASE_BEATS + 1];
    logic [127:0] case_index[CASE_OUTPUTS + 1];
    logic [263:0] case_packed[CASE_OUTPUTS + 1];

    function automatic bit case_file_present(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) begin
            fail($sformatf("%s is missing", name));
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic run_cases();
        psw_model check;
        int       input_count;
        int       index_count;
        int       packed_count;
        beat_t    beat;
        bit [256:0] expected;

        if (!case_file_present({case_folder, "/input.hex"})
            || !case_file_present({case_folder, "/index.hex"})
            || !case_file_present({case_folder, "/packed.hex"})) begin
            return;
        end
        $readmemh({case_folder, "/input.hex"}, case_input);
        $readmemh({case_folder, "/index.hex"}, case_index);
        $readmemh({case_folder, "/packed.hex"}, case_packed);
        input_count  = int'(case_input[0]);
        index_count  = int'(case_index[0]);
        packed_count = int'(case_packed[0]);
        if (input_count > CASE_BEATS || index_count > CASE_OUTPUTS || packed_count > CASE_OUTPUTS) begin
            fail("the case files are larger than the bench holds");
            return;
        end

        // The bench model must agree with the files before the design is judged
        check = new();
        for (int beat_index = 1; beat_index <= input_count; beat_index++) begin
            check.accept(case_input[beat_index][511:0], case_input[beat_index][527:512]);
        end
        if (check.index_expected.size() != index_count || check.packed_expected.size() != packed_count) begin
            fail($sformatf({"the case files hold %0d index beats and %0d packed words, ",
                            "the bench model %0d and %0d"},
                           index_count, packed_count, check.index_expected.size(),
                           check.packed_expected.size()));
        end
        for (int beat_index = 0; beat_index < index_count && beat_index < check.index_expected.size();
             beat_index++) begin
            if (check.index_expected[beat_index] !== case_index[beat_index + 1]) begin
                fail($sformatf("case index beat %0d: file %h, bench model %h", beat_index,
                               case_index[beat_index + 1], check.index_expected[beat_index]));
                break;
            end
        end
        for (int word = 0; word < packed_count && word < check.packed_expected.size(); word++) begin
            expected = case_packed[word + 1][256:0];
            if (check.packed_expected[word] !== expected) begin
                fail($sformatf("case packed word %0d: file %h, bench model %h", word, expected,
                               check.packed_expected[word]));
                break;
            end
        end

        for (int beat_index = 1; beat_index <= input_count; beat_index++) begin
            beat.gap  = 16'd0;
            beat.side = case_input[beat_index][527:512];
            beat.data = case_input[beat_index][511:0];
            push(beat);
        end
        drain();
        if (index_beats != index_count || packed_words != packed_count) begin
            fail($sformatf("the design gave %0d index beats and %0d packed words, the files hold %0d and %0d",
                           index_beats, packed_words, index_count, packed_count));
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
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases/model";
        end

        // Streams and cycle timing draw from separate generators, so that a
        // seed gives the same streams whatever the timing of the design
        random         = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919
                             + 64'(test_name.getc(0)));
        timing         = new(64'(seed) * 64'd998244353 + 64'd17);
        model          = new();
        mesh           = new(random);
        index_pattern  = new(timing);
        packed_pattern = new(timing);
        style_clean();

        // Initial reset, released away from the clock edge
        #(period_ns * 5.4);
        rst_n = 1'b1;
        while (!judging) begin
            @(negedge clk);
        end

        case (test_name)
            "workload":     run_workload();
            "idle":         run_idle();
            "index_stall":  run_index_stall();
            "packed_stall": run_packed_stall();
            "config":       run_config();
            "segment":      run_segment();
            "repeat":       run_repeat();
            "reset":        run_reset();
            "random":       run_random();
            "cases":        run_cases();
            "masks":        run_masks();
            "masks_random": run_masks_random();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
