// ============================================================================
// psw_hash.sv  Hash unit: issue window, grant, resolve, result queue
// ============================================================================
module psw_hash #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                scan_en,
    input  logic                unit_enable,
    output logic                occupied,
    input  logic                logic_reset,

    // Issue beat
    input  logic                issue_valid,
    output logic                issue_ready,
    input  logic [LANES-1:0]    issue_mask,
    input  logic                issue_first,
    input  logic                issue_last,
    input  logic [LANES-1:0]    issue_segment_start,
    input  logic [32*LANES-1:0] issue_index,

    // Result beat
    output logic                result_valid,
    input  logic                result_ready,
    output logic [LANES-1:0]    result_mask,
    output logic                result_first,
    output logic                result_last,
    output logic [LANES-1:0]    result_hit,
    output logic [14*LANES-1:0] result_slot
);

    // ========================================================================
    // Unit clock
    // ========================================================================
    logic unit_clock;

    psw_clock_gate u_gate_unit (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ========================================================================
    // Sizes
    // ========================================================================
    // Sequence numbers are 6 bits and the outcome queue is indexed by their
    // low 5 bits. Both cover the span of the filter window for up to 4 lanes.
    localparam int BANKS         = 16;
    localparam int QUEUE_DEPTH   = 3 * LANES;
    localparam int EXTENDED      = QUEUE_DEPTH + LANES;
    localparam int HISTORY       = 3 * LANES;
    localparam int CANDIDATES    = HISTORY + QUEUE_DEPTH + LANES;
    localparam int OUTCOME_DEPTH = 32;
    localparam int BEAT_DEPTH    = 16;

    // Bank offset of each set, entry 0 in the lowest nibble, as printed by
    // the reference model (psw_model.py --bank-table)
    localparam logic [1023:0] BANK_TABLE = 1024'ha6f6a290657191af10c25952a18d42abae21521a64f4947c7f7df40e393e953216a2fc8d0bdf5685e08feb1f243ea294f95cdf52ce92fc275fc64dbcf3286385cd6fbd5162f3d1b91ba29f1bf384a3d89e0bcebf5474fd4fb61a0c4a4ca1dfdc2651ae25640b74c51f2593a63ef84ad50e257d150e0683fa14e298914918068e;

    function automatic logic [2:0] lane_count(input logic [LANES-1:0] mask);
        lane_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_count = lane_count + 3'(mask[lane]);
        end
    endfunction

    // Bit x is set when any bit above x is set
    function automatic logic [CANDIDATES-1:0] any_above(input logic [CANDIDATES-1:0] bits);
        logic running;
        running = 1'b0;
        for (int x = CANDIDATES - 1; x >= 0; x--) begin
            any_above[x] = running;
            running      = running | bits[x];
        end
    endfunction

    // Bit x is set when bits 0 to x are all set
    function automatic logic [LANES-1:0] prefix_all(input logic [LANES-1:0] bits);
        logic running;
        running = 1'b1;
        for (int x = 0; x < LANES; x++) begin
            running       = running & bits[x];
            prefix_all[x] = running;
        end
    endfunction

    // ========================================================================
    // Declarations
    // ========================================================================
    // Issue queue
    logic [3:0]  queue_count;
    logic [5:0]  head_seq;
    logic [5:0]  issue_start [1:3];
    logic [3:0]  queue_bank     [QUEUE_DEPTH];
    logic [7:0]  queue_set      [QUEUE_DEPTH];
    logic [19:0] queue_tag      [QUEUE_DEPTH];
    logic        queue_start    [QUEUE_DEPTH];
    logic        queue_follower [QUEUE_DEPTH];
    logic [5:0]  queue_leader   [QUEUE_DEPTH];
    logic        queue_busy     [QUEUE_DEPTH];
    logic [LANES-1:1] queue_same_bank [QUEUE_DEPTH];

    // Central pipeline, H2 to H5
    logic [LANES-1:0] h2_valid;
    logic [LANES-1:0] h2_follower;
    logic [LANES-1:0] h2_same_issue;
    logic [3:0]       h2_bank         [LANES];
    logic [7:0]       h2_set          [LANES];
    logic [19:0]      h2_tag          [LANES];
    logic [1:0]       h2_leader_lane  [LANES];
    logic [4:0]       h2_leader_index [LANES];
    logic             h2_start;
    logic [1:0]       h2_segment;

    logic [LANES-1:0] h3_valid;
    logic [LANES-1:0] h3_follower;
    logic [LANES-1:0] h3_same_issue;
    logic [3:0]       h3_bank         [LANES];
    logic [7:0]       h3_set          [LANES];
    logic [19:0]      h3_tag          [LANES];
    logic [1:0]       h3_leader_lane  [LANES];
    logic [4:0]       h3_leader_index [LANES];
    logic             h3_start;
    logic [1:0]       h3_segment;

    logic [LANES-1:0] h4_valid;
    logic [LANES-1:0] h4_follower;
    logic [LANES-1:0] h4_same_issue;
    logic [3:0]       h4_bank         [LANES];
    logic [7:0]       h4_set          [LANES];
    logic [19:0]      h4_tag          [LANES];
    logic [1:0]       h4_leader_lane  [LANES];
    logic [4:0]       h4_leader_index [LANES];
    logic             h4_start;
    logic [1:0]       h4_segment;
    logic [LANES-1:0] h4_match_recent [LANES];
    logic [LANES-1:0] h4_match_older;

    logic [LANES-1:0] h5_new;
    logic [LANES-1:0] h5_insert;
    logic [3:0]       h5_bank [LANES];
    logic [7:0]       h5_set  [LANES];
    logic [19:0]      h5_tag  [LANES];
    logic [13:0]      h5_slot [LANES];
    logic [1:0]       h5_segment;

    // Banks read by the issues now in H2, H3 and H4, and the banks whose
    // write register is full in the next cycle. A reader granted next cycle
    // captures at the edge at which the issue now in H3 writes. Its bank is
    // reserved when the write register may still be full then, so that the
    // register never overflows.
    logic [BANKS-1:0] read_h2;
    logic [BANKS-1:0] read_h3;
    logic [BANKS-1:0] read_h4;
    logic [BANKS-1:0] bank_parked;
    logic [BANKS-1:0] bank_parked_next;
    logic [BANKS-1:0] reserve_next;

    // Outcome queue, indexed by sequence number
    logic        outcome_hit  [OUTCOME_DEPTH];
    logic [13:0] outcome_slot [OUTCOME_DEPTH];
    logic [4:0]  outcome_read;
    logic [5:0]  outcome_avail;
    logic [5:0]  outcome_reserved;
    logic        outcome_room;

    // Beat queue; the mask is contiguous, so its lane count stands for it
    logic [2:0]       beat_size  [BEAT_DEPTH];
    logic             beat_first [BEAT_DEPTH];
    logic             beat_last  [BEAT_DEPTH];
    logic [3:0]       beat_write;
    logic [3:0]       beat_read;
    logic [4:0]       beat_count;

    // ========================================================================
    // H0: fold and staging register
    // ========================================================================
    // The incoming beat is folded and registered before the filter, so the
    // filter and the queue realign start from flops.
    logic        accept;
    logic        stage_load;
    logic        stage_valid;
    logic        stage_move;
    logic        stage_clock;
    logic [2:0]  move_count;
    logic [31:0] issue_lane [LANES];
    logic [11:0] issue_fold [LANES];
    logic [LANES-1:0] in_valid;
    logic [3:0]  in_bank  [LANES];
    logic [7:0]  in_set   [LANES];
    logic [19:0] in_tag   [LANES];
    logic        in_start [LANES];

    assign accept     = issue_valid & issue_ready;
    assign stage_load = accept & |issue_mask;
    assign stage_move = stage_valid & (queue_count <= 4'(QUEUE_DEPTH - LANES));
    assign move_count = stage_move ? lane_count(in_valid) : 3'd0;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            issue_lane[lane] = issue_index[32*lane+:32];
            issue_fold[lane] = issue_lane[lane][11:0] ^ issue_lane[lane][23:12] ^ {4'b0000, issue_lane[lane][31:24]};
        end
    end

    psw_clock_gate u_gate_stage (
        .clk         (unit_clock),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        in_valid <= issue_mask;
        for (int lane = 0; lane < LANES; lane++) begin
            in_bank[lane]  <= issue_fold[lane][3:0] ^ BANK_TABLE[4*issue_fold[lane][11:4] +: 4];
            in_set[lane]   <= issue_fold[lane][11:4];
            in_tag[lane]   <= issue_lane[lane][31:12];
            in_start[lane] <= issue_mask[lane] & issue_segment_start[lane];
        end
    end

    // ========================================================================
    // H0: repeat filter
    // ========================================================================
    // Candidates in program order: the issues now in H4, H3 and H2, the
    // queue, then the incoming lanes.
    logic [CANDIDATES-1:0] candidate_valid;
    logic [CANDIDATES-1:0] candidate_start;
    logic [3:0]            candidate_bank [CANDIDATES];
    logic [7:0]            candidate_set  [CANDIDATES];
    logic [19:0]           candidate_tag  [CANDIDATES];
    logic [5:0]            candidate_seq  [CANDIDATES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            candidate_valid[lane]           = h4_valid[lane];
            candidate_start[lane]           = (lane == 0) & h4_start;
            candidate_bank[lane]            = h4_bank[lane];
            candidate_set[lane]             = h4_set[lane];
            candidate_tag[lane]             = h4_tag[lane];
            candidate_seq[lane]             = issue_start[3] + 6'(lane);

            candidate_valid[LANES+lane]     = h3_valid[lane];
            candidate_start[LANES+lane]     = (lane == 0) & h3_start;
            candidate_bank[LANES+lane]      = h3_bank[lane];
            candidate_set[LANES+lane]       = h3_set[lane];
            candidate_tag[LANES+lane]       = h3_tag[lane];
            candidate_seq[LANES+lane]       = issue_start[2] + 6'(lane);

            candidate_valid[2*LANES+lane]   = h2_valid[lane];
            candidate_start[2*LANES+lane]   = (lane == 0) & h2_start;
            candidate_bank[2*LANES+lane]    = h2_bank[lane];
            candidate_set[2*LANES+lane]     = h2_set[lane];
            candidate_tag[2*LANES+lane]     = h2_tag[lane];
            candidate_seq[2*LANES+lane]     = issue_start[1] + 6'(lane);
        end

        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            candidate_valid[HISTORY+entry]  = 4'(entry) < queue_count;
            candidate_start[HISTORY+entry]  = queue_start[entry];
            candidate_bank[HISTORY+entry]   = queue_bank[entry];
            candidate_set[HISTORY+entry]    = queue_set[entry];
            candidate_tag[HISTORY+entry]    = queue_tag[entry];
            candidate_seq[HISTORY+entry]    = head_seq + 6'(entry);
        end

        for (int lane = 0; lane < LANES; lane++) begin
            candidate_valid[HISTORY+QUEUE_DEPTH+lane] = stage_valid & in_valid[lane];
            candidate_start[HISTORY+QUEUE_DEPTH+lane] = in_start[lane];
            candidate_bank[HISTORY+QUEUE_DEPTH+lane]  = in_bank[lane];
            candidate_set[HISTORY+QUEUE_DEPTH+lane]   = in_set[lane];
            candidate_tag[HISTORY+QUEUE_DEPTH+lane]   = in_tag[lane];
            candidate_seq[HISTORY+QUEUE_DEPTH+lane]   = head_seq + 6'(queue_count) + 6'(lane);
        end
    end

    // Leader search per incoming lane
    logic [CANDIDATES-1:0] same_set   [LANES];
    logic [CANDIDATES-1:0] same_index [LANES];
    logic [CANDIDATES-1:0] eligible   [LANES];
    logic [CANDIDATES-1:0] newest     [LANES];
    logic                  in_follower [LANES];
    logic [5:0]            in_leader   [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [CANDIDATES-1:0] earlier;
            logic [CANDIDATES-1:0] segment_span;

            // Earlier positions, and the starts that could cut them off
            earlier      = (CANDIDATES'(1) << (HISTORY + QUEUE_DEPTH + lane)) - CANDIDATES'(1);
            segment_span = candidate_valid & candidate_start & (earlier | (CANDIDATES'(1) << (HISTORY + QUEUE_DEPTH + lane)));

            for (int x = 0; x < CANDIDATES; x++) begin
                same_set[lane][x]   = (candidate_bank[x] == in_bank[lane]) & (candidate_set[x] == in_set[lane]);
                same_index[lane][x] = same_set[lane][x] & (candidate_tag[x] == in_tag[lane]);
            end

            eligible[lane] = earlier & candidate_valid & same_set[lane] & ~any_above(segment_span);
            newest[lane]   = eligible[lane] & ~any_above(eligible[lane]);

            in_follower[lane] = |(newest[lane] & same_index[lane]);
            in_leader[lane]   = '0;
            for (int x = 0; x < CANDIDATES; x++) begin
                if (newest[lane][x]) begin
                    in_leader[lane] = in_leader[lane] | candidate_seq[x];
                end
            end
        end
    end

    // ========================================================================
    // H1: grant
    // ========================================================================
    logic [LANES-1:0] window_valid;
    logic [LANES-1:0] window_reader;
    logic [LANES-1:0] window_busy;
    logic [LANES-1:0] window_conflict;
    logic [LANES-1:0] grant_ok;
    logic [LANES-1:0] granted;
    logic [LANES:0]   grant_is;
    logic [2:0]       grant_count;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            window_valid[lane]    = 4'(lane) < queue_count;
            window_reader[lane]   = ~queue_follower[lane];
            window_busy[lane]     = queue_busy[lane];
            window_conflict[lane] = 1'b0;
            for (int distance = 1; distance <= lane; distance++) begin
                if (window_reader[lane-distance] & queue_same_bank[lane][distance]) begin
                    window_conflict[lane] = 1'b1;
                end
            end
            grant_ok[lane] = window_valid[lane]
                           & ((lane == 0) | ~queue_start[lane])
                           & (~window_reader[lane] | (~window_busy[lane] & ~window_conflict[lane]))
                           & outcome_room;
        end

        granted = prefix_all(grant_ok);

        grant_is[0] = ~granted[0];
        for (int count = 1; count < LANES; count++) begin
            grant_is[count] = granted[count-1] & ~granted[count];
        end
        grant_is[LANES] = granted[LANES-1];

        grant_count = lane_count(granted);
    end

    // ========================================================================
    // H1: crossbar requests
    // ========================================================================
    logic [LANES-1:0]    bank_match   [BANKS];
    logic [LANES-1:0]    read_select  [BANKS];
    logic [BANKS-1:0]    read_load;
    logic [BANKS-1:0]    read_request;
    logic [8*LANES-1:0]  window_set;
    logic [20*LANES-1:0] window_tag;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                bank_match[bank][lane] = window_valid[lane] & window_reader[lane] & (queue_bank[lane] == 4'(bank));
            end
            // Lowest matching lane; it is the granted one whenever any is
            read_select[bank]  = bank_match[bank] & (~bank_match[bank] + LANES'(1));
            read_load[bank]    = |bank_match[bank];
            read_request[bank] = |(read_select[bank] & granted);
        end

        for (int lane = 0; lane < LANES; lane++) begin
            window_set[8*lane+:8]   = queue_set[lane];
            window_tag[20*lane+:20] = queue_tag[lane];
        end
    end

    // ========================================================================
    // H1: window advance
    // ========================================================================
    // A follower whose leader issued four or more cycles ago would be too
    // old to be granted next cycle, so it becomes a reader now.
    logic [5:0] leader_offset [QUEUE_DEPTH];
    logic       follower_kept [QUEUE_DEPTH];

    always_comb begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            leader_offset[entry] = queue_leader[entry] - issue_start[3];
            follower_kept[entry] = queue_follower[entry] & ~leader_offset[entry][5];
        end
    end

    // Queue followed by the incoming lanes
    logic [3:0]  extended_bank     [EXTENDED];
    logic [7:0]  extended_set      [EXTENDED];
    logic [19:0] extended_tag      [EXTENDED];
    logic        extended_start    [EXTENDED];
    logic        extended_follower [EXTENDED];
    logic [5:0]  extended_leader   [EXTENDED];
    logic        extended_busy     [EXTENDED];
    logic [LANES-1:1] extended_same_bank [EXTENDED];

    always_comb begin
        for (int entry = 0; entry < EXTENDED; entry++) begin
            extended_bank[entry]     = '0;
            extended_set[entry]      = '0;
            extended_tag[entry]      = '0;
            extended_start[entry]    = 1'b0;
            extended_follower[entry] = 1'b0;
            extended_leader[entry]   = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (5'(entry) == 5'(queue_count) + 5'(lane)) begin
                    extended_bank[entry]     = in_bank[lane];
                    extended_set[entry]      = in_set[lane];
                    extended_tag[entry]      = in_tag[lane];
                    extended_start[entry]    = in_start[lane];
                    extended_follower[entry] = in_follower[lane];
                    extended_leader[entry]   = in_leader[lane];
                end
            end
        end

        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (4'(entry) < queue_count) begin
                extended_bank[entry]     = queue_bank[entry];
                extended_set[entry]      = queue_set[entry];
                extended_tag[entry]      = queue_tag[entry];
                extended_start[entry]    = queue_start[entry];
                extended_follower[entry] = follower_kept[entry];
                extended_leader[entry]   = queue_leader[entry];
            end
        end

        // Bank reserved in the next cycle, and bank equality with each of the
        // entries just ahead; both stay true as the queue shifts.
        for (int entry = 0; entry < EXTENDED; entry++) begin
            extended_busy[entry] = reserve_next[extended_bank[entry]];
            for (int distance = 1; distance < LANES; distance++) begin
                if (entry >= distance) begin
                    extended_same_bank[entry][distance] = extended_bank[entry] == extended_bank[entry-distance];
                end else begin
                    extended_same_bank[entry][distance] = 1'b0;
                end
            end
        end
    end

    // Realign by the grant count
    logic        queue_clock;
    logic        queue_load;
    logic [3:0]  next_bank     [QUEUE_DEPTH];
    logic [7:0]  next_set      [QUEUE_DEPTH];
    logic [19:0] next_tag      [QUEUE_DEPTH];
    logic        next_start    [QUEUE_DEPTH];
    logic        next_follower [QUEUE_DEPTH];
    logic [5:0]  next_leader   [QUEUE_DEPTH];
    logic        next_busy     [QUEUE_DEPTH];
    logic [LANES-1:1] next_same_bank [QUEUE_DEPTH];

    always_comb begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            next_bank[entry]     = '0;
            next_set[entry]      = '0;
            next_tag[entry]      = '0;
            next_start[entry]    = 1'b0;
            next_follower[entry] = 1'b0;
            next_leader[entry]   = '0;
            next_busy[entry]      = 1'b0;
            next_same_bank[entry] = '0;
            for (int count = 0; count <= LANES; count++) begin
                if (grant_is[count]) begin
                    next_bank[entry]     = next_bank[entry]     | extended_bank[entry+count];
                    next_set[entry]      = next_set[entry]      | extended_set[entry+count];
                    next_tag[entry]      = next_tag[entry]      | extended_tag[entry+count];
                    next_start[entry]    = next_start[entry]    | extended_start[entry+count];
                    next_follower[entry] = next_follower[entry] | extended_follower[entry+count];
                    next_leader[entry]   = next_leader[entry]   | extended_leader[entry+count];
                    next_busy[entry]      = next_busy[entry]      | extended_busy[entry+count];
                    next_same_bank[entry] = next_same_bank[entry] | extended_same_bank[entry+count];
                end
            end
        end
    end

    assign queue_load = (queue_count != 4'd0) | stage_move;

    psw_clock_gate u_gate_queue (
        .clk         (unit_clock),
        .enable      (queue_load),
        .test_enable (scan_en),
        .gated_clock (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            queue_bank[entry]     <= next_bank[entry];
            queue_set[entry]      <= next_set[entry];
            queue_tag[entry]      <= next_tag[entry];
            queue_start[entry]    <= next_start[entry];
            queue_follower[entry] <= next_follower[entry];
            queue_leader[entry]   <= next_leader[entry];
            queue_busy[entry]      <= next_busy[entry];
            queue_same_bank[entry] <= next_same_bank[entry];
        end
    end

    // Counts, sequence numbers and segment tag
    logic [3:0] queue_count_next;
    logic [1:0] segment;
    logic [1:0] issue_segment;

    assign queue_count_next = queue_count + 4'(move_count) - 4'(grant_count);
    assign issue_segment    = segment + 2'(queue_start[0]);

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            queue_count    <= '0;
            head_seq       <= '0;
            issue_start[1] <= '0;
            issue_start[2] <= '0;
            issue_start[3] <= '0;
            segment        <= '0;
        end else begin
            queue_count    <= queue_count_next;
            head_seq       <= head_seq + 6'(grant_count);
            issue_start[1] <= head_seq;
            issue_start[2] <= issue_start[1];
            issue_start[3] <= issue_start[2];
            if (granted[0]) begin
                segment <= issue_segment;
            end
        end
    end

    // ========================================================================
    // H1 to H2: issue register
    // ========================================================================
    logic [5:0] window_offset [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            window_offset[lane] = queue_leader[lane] - head_seq;
        end
    end

    logic issue_clock;

    psw_clock_gate u_gate_issue (
        .clk         (unit_clock),
        .enable      (granted[0]),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
    );

    // A leader at or after the head issues in this same issue; any other
    // leader issued earlier and its outcome is already queued.
    always_ff @(posedge issue_clock) begin
        for (int lane = 0; lane < LANES; lane++) begin
            h2_follower[lane]     <= queue_follower[lane];
            h2_same_issue[lane]   <= ~window_offset[lane][5];
            h2_bank[lane]         <= queue_bank[lane];
            h2_set[lane]          <= queue_set[lane];
            h2_tag[lane]          <= queue_tag[lane];
            h2_leader_lane[lane]  <= window_offset[lane][1:0];
            h2_leader_index[lane] <= queue_leader[lane][4:0];
        end
        h2_start   <= queue_start[0];
        h2_segment <= issue_segment;
    end

    // ========================================================================
    // H2 to H3
    // ========================================================================
    logic stage3_clock;

    psw_clock_gate u_gate_stage3 (
        .clk         (unit_clock),
        .enable      (h2_valid[0]),
        .test_enable (scan_en),
        .gated_clock (stage3_clock)
    );

    always_ff @(posedge stage3_clock) begin
        h3_follower     <= h2_follower;
        h3_same_issue   <= h2_same_issue;
        h3_bank         <= h2_bank;
        h3_set          <= h2_set;
        h3_tag          <= h2_tag;
        h3_leader_lane  <= h2_leader_lane;
        h3_leader_index <= h2_leader_index;
        h3_start        <= h2_start;
        h3_segment      <= h2_segment;
    end

    // ========================================================================
    // H3: forwarding matches
    // ========================================================================
    // Against the issue in H4, whose inserts are not known until the end of
    // this cycle, and the inserts of the issue in H5.
    logic [LANES-1:0] match_recent [LANES];
    logic [LANES-1:0] match_older;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            match_older[lane] = 1'b0;
            for (int source = 0; source < LANES; source++) begin
                match_recent[lane][source] = h4_valid[source] & ~h4_follower[source]
                                           & (h4_bank[source] == h3_bank[lane])
                                           & (h4_set[source] == h3_set[lane])
                                           & (h4_segment == h3_segment);
                if (h5_new[source] & (h5_bank[source] == h3_bank[lane])
                                   & (h5_set[source] == h3_set[lane])
                                   & (h5_segment == h3_segment)) begin
                    match_older[lane] = 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // H3 to H4
    // ========================================================================
    logic stage4_clock;

    psw_clock_gate u_gate_stage4 (
        .clk         (unit_clock),
        .enable      (h3_valid[0]),
        .test_enable (scan_en),
        .gated_clock (stage4_clock)
    );

    always_ff @(posedge stage4_clock) begin
        h4_follower     <= h3_follower;
        h4_same_issue   <= h3_same_issue;
        h4_bank         <= h3_bank;
        h4_set          <= h3_set;
        h4_tag          <= h3_tag;
        h4_leader_lane  <= h3_leader_lane;
        h4_leader_index <= h3_leader_index;
        h4_start        <= h3_start;
        h4_segment      <= h3_segment;
        h4_match_recent <= match_recent;
        h4_match_older  <= match_older;
    end

    // Stage valids and reservations
    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            h2_valid <= '0;
            h3_valid <= '0;
            h4_valid <= '0;
            read_h2  <= '0;
            read_h3  <= '0;
            read_h4  <= '0;
        end else begin
            h2_valid <= granted;
            h3_valid <= h2_valid;
            h4_valid <= h3_valid;
            read_h2  <= read_request;
            read_h3  <= read_h2;
            read_h4  <= read_h3;
        end
    end

    // The issue now in H4 may write in the next cycle, and the one in H3 in
    // the cycle in which the next grant reads.
    assign reserve_next = (bank_parked_next | read_h4) & read_h3;

    // ========================================================================
    // Banks
    // ========================================================================
    logic                table_clear;
    logic [BANKS-1:0]    bank_hit;
    logic [13:0]         bank_slot    [BANKS];
    logic [LANES-1:0]    write_select [BANKS];
    logic [8*LANES-1:0]  insert_set;
    logic [20*LANES-1:0] insert_tag;
    logic [14*LANES-1:0] insert_slot;

    // Every valid bit clears as the issue that starts a segment enters H3
    assign table_clear = h2_valid[0] & h2_start;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                write_select[bank][lane] = h5_insert[lane] & (h5_bank[lane] == 4'(bank));
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            insert_set[8*lane+:8]    = h5_set[lane];
            insert_tag[20*lane+:20]  = h5_tag[lane];
            insert_slot[14*lane+:14] = h5_slot[lane];
        end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        psw_hash_bank #(
            .LANES (LANES)
        ) u_bank (
            .clk          (unit_clock),
            .memory_clock (clk),
            .scan_en      (scan_en),
            .logic_reset  (logic_reset),
            .read_load    (read_load[bank]),
            .read_select  (read_select[bank]),
            .lane_set     (window_set),
            .lane_tag     (window_tag),
            .read_h2      (read_h2[bank]),
            .read_h3      (read_h3[bank]),
            .clear        (table_clear),
            .write_select (write_select[bank]),
            .insert_set   (insert_set),
            .insert_tag   (insert_tag),
            .insert_slot  (insert_slot),
            .parked       (bank_parked[bank]),
            .parked_next  (bank_parked_next[bank]),
            .hit          (bank_hit[bank]),
            .slot         (bank_slot[bank])
        );
    end

    // ========================================================================
    // H4: resolve
    // ========================================================================
    logic [13:0]      miss_count;
    logic [13:0]      slot_base;
    logic [13:0]      slot_offset [LANES+1];
    logic [LANES-1:0] forward;
    logic [LANES-1:0] fresh;
    logic [LANES-1:0] lane_hit;
    logic [13:0]      lane_slot [LANES];
    logic [2:0]       fresh_before [LANES];
    logic [2:0]       fresh_total;
    logic [13:0]      fresh_slot [LANES];
    logic [13:0]      miss_count_next;
    logic             insert_allowed;
    logic [4:0]       write_base;

    assign slot_base  = h4_start ? 14'd0 : miss_count;
    assign write_base = issue_start[3][4:0];

    // A reader set-matching an insert of the two older issues takes it in
    // place of its stale table read. Such an insert always has another tag,
    // because an equal index would have made this vertex a follower, so
    // the reader is new.
    always_comb begin
        for (int count = 0; count <= LANES; count++) begin
            slot_offset[count] = slot_base + 14'(count);
        end

        fresh_total = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            forward[lane]      = h4_match_older[lane] | |(h4_match_recent[lane] & h5_new);
            fresh[lane]        = h4_valid[lane] & ~h4_follower[lane] & ~(bank_hit[h4_bank[lane]] & ~forward[lane]);
            fresh_before[lane] = fresh_total;
            fresh_total        = fresh_total + 3'(fresh[lane]);
        end

        // Slots picked from the precomputed sums by the count of new vertices
        miss_count_next = slot_offset[0];
        for (int count = 1; count <= LANES; count++) begin
            if (fresh_total == 3'(count)) begin
                miss_count_next = slot_offset[count];
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            fresh_slot[lane] = slot_offset[0];
            for (int count = 1; count < LANES; count++) begin
                if (fresh_before[lane] == 3'(count)) begin
                    fresh_slot[lane] = slot_offset[count];
                end
            end
        end

        for (int lane = 0; lane < LANES; lane++) begin
            lane_hit[lane] = ~fresh[lane];
            if (h4_follower[lane]) begin
                lane_slot[lane] = outcome_slot[h4_leader_index[lane]];
                for (int leader = 0; leader < lane; leader++) begin
                    if (h4_same_issue[lane] & (h4_leader_lane[lane] == 2'(leader))) begin
                        lane_slot[lane] = lane_slot[leader];
                    end
                end
            end else if (fresh[lane]) begin
                lane_slot[lane] = fresh_slot[lane];
            end else begin
                lane_slot[lane] = bank_slot[h4_bank[lane]];
            end
        end
    end

    // An insert is dropped when a later segment has already cleared the
    // table; a clear in the same edge as the write wins at the bank.
    assign insert_allowed = ~(h3_valid[0] & h3_start) & ~(h2_valid[0] & h2_start);

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            miss_count <= '0;
            h5_new     <= '0;
            h5_insert  <= '0;
        end else begin
            if (h4_valid[0]) begin
                miss_count <= miss_count_next;
            end
            h5_new    <= fresh;
            h5_insert <= fresh & {LANES{insert_allowed}};
        end
    end

    // ========================================================================
    // H4 to H5: insert register
    // ========================================================================
    logic stage5_clock;

    psw_clock_gate u_gate_stage5 (
        .clk         (unit_clock),
        .enable      (h4_valid[0]),
        .test_enable (scan_en),
        .gated_clock (stage5_clock)
    );

    always_ff @(posedge stage5_clock) begin
        h5_bank    <= h4_bank;
        h5_set     <= h4_set;
        h5_tag     <= h4_tag;
        h5_slot    <= lane_slot;
        h5_segment <= h4_segment;
    end

    // ========================================================================
    // Outcome queue
    // ========================================================================
    for (genvar entry = 0; entry < OUTCOME_DEPTH; entry++) begin : g_outcome
        logic [LANES-1:0] write_lane;
        logic             entry_clock;
        logic             entry_hit;
        logic [13:0]      entry_slot;
        logic             stored_hit;
        logic [13:0]      stored_slot;

        always_comb begin
            entry_hit  = 1'b0;
            entry_slot = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                write_lane[lane] = h4_valid[lane] & (write_base + 5'(lane) == 5'(entry));
                if (write_lane[lane]) begin
                    entry_hit  = entry_hit | lane_hit[lane];
                    entry_slot = entry_slot | lane_slot[lane];
                end
            end
        end

        psw_clock_gate u_gate_entry (
            .clk         (unit_clock),
            .enable      (|write_lane),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored_hit  <= entry_hit;
            stored_slot <= entry_slot;
        end

        assign outcome_hit[entry]  = stored_hit;
        assign outcome_slot[entry] = stored_slot;
    end

    // ========================================================================
    // Beat queue
    // ========================================================================
    logic beat_clock;

    psw_clock_gate u_gate_beat (
        .clk         (unit_clock),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
        beat_size[beat_write]  <= lane_count(issue_mask);
        beat_first[beat_write] <= issue_first;
        beat_last[beat_write]  <= issue_last;
    end

    // ========================================================================
    // Result register
    // ========================================================================
    logic [LANES-1:0] head_mask;
    logic [2:0]       head_count;
    logic             head_ready;
    logic             result_load;
    logic             result_clock;
    logic [2:0]       popped;
    logic [2:0]       written;
    logic [LANES-1:0] load_hit;
    logic [14*LANES-1:0] load_slot;

    assign head_count  = beat_size[beat_read];
    assign head_ready  = (beat_count != 5'd0) & (outcome_avail >= 6'(head_count));
    assign result_load = head_ready & (~result_valid | result_ready);
    assign popped      = result_load ? head_count : 3'd0;
    assign written     = lane_count(h4_valid);

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            head_mask[lane]        = 3'(lane) < head_count;
            load_hit[lane]         = head_mask[lane] & outcome_hit[outcome_read + 5'(lane)];
            load_slot[14*lane+:14] = head_mask[lane] ? outcome_slot[outcome_read + 5'(lane)] : 14'd0;
        end
    end

    psw_clock_gate u_gate_result (
        .clk         (unit_clock),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_mask  <= head_mask;
        result_first <= beat_first[beat_read];
        result_last  <= beat_last[beat_read];
        result_hit   <= load_hit;
        result_slot  <= load_slot;
    end

    // ========================================================================
    // Flow control
    // ========================================================================
    // The grant waits until the outcome queue has room for a full issue on
    // top of every vertex in flight, so H1 to H5 never stall. The beat room
    // for issue_ready ignores this cycle's result, which keeps the output
    // handshake out of that path for the cost of one beat of depth.
    logic [4:0] beat_count_next;
    logic       stage_valid_next;

    assign outcome_room     = outcome_reserved <= 6'(OUTCOME_DEPTH - LANES);
    assign beat_count_next  = beat_count + 5'(accept) - 5'(result_load);
    assign stage_valid_next = stage_load | (stage_valid & ~stage_move);

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            issue_ready      <= 1'b0;
            stage_valid      <= 1'b0;
            result_valid     <= 1'b0;
            beat_write       <= '0;
            beat_read        <= '0;
            beat_count       <= '0;
            outcome_read     <= '0;
            outcome_avail    <= '0;
            outcome_reserved <= '0;
        end else begin
            issue_ready      <= (~stage_valid_next | (queue_count_next <= 4'(QUEUE_DEPTH - LANES)))
                              & (beat_count + 5'(accept) < 5'(BEAT_DEPTH));
            stage_valid      <= stage_valid_next;
            result_valid     <= result_load | (result_valid & ~result_ready);
            beat_write       <= beat_write + 4'(accept);
            beat_read        <= beat_read + 4'(result_load);
            beat_count       <= beat_count_next;
            outcome_read     <= outcome_read + 5'(popped);
            outcome_avail    <= outcome_avail + 6'(written) - 6'(popped);
            outcome_reserved <= outcome_reserved + 6'(grant_count) - 6'(popped);
        end
    end

    // ========================================================================
    // Occupancy
    // ========================================================================
    assign occupied = stage_valid
                    | (queue_count != 4'd0)
                    | (|h2_valid)
                    | (|h3_valid)
                    | (|h4_valid)
                    | (|h5_new)
                    | (|h5_insert)
                    | (|read_h2)
                    | (|read_h3)
                    | (|read_h4)
                    | (|bank_parked)
                    | (outcome_avail != 6'd0)
                    | (outcome_reserved != 6'd0)
                    | (beat_count != 5'd0)
                    | result_valid;

endmodule
