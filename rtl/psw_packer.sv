// ============================================================================
// psw_packer.sv  Bit packer for coded position records
// ============================================================================
module psw_packer #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  unit_enable,
    output logic                  occupied,
    input  logic                  logic_reset,

    input  logic                  record_valid,
    output logic                  record_ready,
    input  logic [2:0]            record_count,
    input  logic [6*LANES-1:0]    record_length,
    input  logic [53*LANES-1:0]   record_bits,
    input  logic                  record_first,
    input  logic                  record_last,

    input  logic                  header_valid,
    output logic                  header_ready,
    input  logic [255:0]          header_data,

    output logic                  word_valid,
    input  logic                  word_ready,
    output logic [255:0]          word_data,
    output logic                  word_header
);

    localparam int BUNDLE = 53 * LANES;
    localparam int PAIRS  = (LANES + 1) / 2;
    localparam int SPREAD = BUNDLE + 255;

    // ------------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------------
    logic unit_clock;

    psw_clock_gate u_gate_unit (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ------------------------------------------------------------------------
    // Stage valids and advances
    // ------------------------------------------------------------------------
    logic skid_valid;
    logic sum_valid;
    logic bundle_valid;
    logic place_valid;
    logic place_retire;
    logic place_free;
    logic bundle_free;
    logic sum_free;
    logic take;
    logic sum_load;
    logic bundle_load;
    logic place_load;

    // The ready is a register, so the chain of readies inside this unit
    // does not reach back through the delta coder and the emitter.
    assign record_ready = ~skid_valid;
    assign take         = record_valid & record_ready;

    assign place_free  = ~place_valid | place_retire;
    assign bundle_free = ~bundle_valid | place_free;
    assign sum_free    = ~sum_valid | bundle_free;

    assign sum_load    = sum_free & (skid_valid | take);
    assign bundle_load = sum_valid & bundle_free;
    assign place_load  = bundle_valid & place_free;

    // ------------------------------------------------------------------------
    // Input skid register
    // ------------------------------------------------------------------------
    logic [2:0]          skid_count;
    logic [6*LANES-1:0]  skid_length;
    logic [BUNDLE-1:0]   skid_bits;
    logic                skid_first;
    logic                skid_last;
    logic                skid_clock;
    logic                skid_load;

    assign skid_load = take & ~sum_free;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            skid_valid <= 1'b0;
        end else if (skid_load) begin
            skid_valid <= 1'b1;
        end else if (sum_free) begin
            skid_valid <= 1'b0;
        end
    end

    psw_clock_gate u_gate_skid (
        .clk         (unit_clock),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clock (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_count  <= record_count;
        skid_length <= record_length;
        skid_bits   <= record_bits;
        skid_first  <= record_first;
        skid_last   <= record_last;
    end

    // ------------------------------------------------------------------------
    // Length sums
    // ------------------------------------------------------------------------
    logic [2:0]          in_count;
    logic [6*LANES-1:0]  in_length;
    logic [BUNDLE-1:0]   in_bits;
    logic                in_first;
    logic                in_last;
    logic [7:0]          total;
    logic [BUNDLE-1:0]   masked_bits;

    assign in_count  = skid_valid ? skid_count  : record_count;
    assign in_length = skid_valid ? skid_length : record_length;
    assign in_bits   = skid_valid ? skid_bits   : record_bits;
    assign in_first  = skid_valid ? skid_first  : record_first;
    assign in_last   = skid_valid ? skid_last   : record_last;

    // Beat length
    always_comb begin
        total = 8'd0;
        masked_bits = '0;
        for (int slot = 0; slot < LANES; slot++) begin
            if (in_count > 3'(slot)) begin
                total = total + {2'b00, in_length[6*slot +: 6]};
                masked_bits[53*slot +: 53] = in_bits[53*slot +: 53];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum stage register
    // ------------------------------------------------------------------------
    // Records are joined in pairs here, beside the sums, so that the next
    // stage has only one shift of half the beat.
    logic [7:0]          sum_total;
    logic                sum_first;
    logic                sum_last;
    logic                sum_clock;
    logic [BUNDLE-1:0]   shifted [PAIRS];
    logic [BUNDLE-1:0]   bundle;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            sum_valid <= 1'b0;
        end else if (sum_free) begin
            sum_valid <= skid_valid | take;
        end
    end

    psw_clock_gate u_gate_sum (
        .clk         (unit_clock),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_total <= total;
        sum_first <= in_first;
        sum_last  <= in_last;
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        // Pair j starts at most 106j bits into the beat, so its start is
        // kept only as wide as it can grow
        localparam int WIDTH = $clog2(106 * pair + 1);

        logic [105:0] sum_joined;

        if (2 * pair + 1 < LANES) begin : g_full
            logic [105:0] joined;

            assign joined = {53'd0, masked_bits[106*pair +: 53]} | ({53'd0, masked_bits[106*pair+53 +: 53]} << in_length[12*pair +: 6]);

            always_ff @(posedge sum_clock) begin
                sum_joined <= joined;
            end
        end else begin : g_single
            logic [52:0] sum_single;

            always_ff @(posedge sum_clock) begin
                sum_single <= masked_bits[106*pair +: 53];
            end

            assign sum_joined = {53'd0, sum_single};
        end

        if (pair == 0) begin : g_first
            assign shifted[pair] = BUNDLE'(sum_joined);
        end else begin : g_later
            logic [7:0]       start;
            logic [WIDTH-1:0] sum_start;

            always_comb begin
                start = 8'd0;
                for (int slot = 0; slot < 2 * pair; slot++) begin
                    if (in_count > 3'(slot)) begin
                        start = start + {2'b00, in_length[6*slot +: 6]};
                    end
                end
            end

            always_ff @(posedge sum_clock) begin
                sum_start <= start[WIDTH-1:0];
            end

            assign shifted[pair] = BUNDLE'(sum_joined) << sum_start;
        end
    end

    // ------------------------------------------------------------------------
    // Bundle of the beat's records
    // ------------------------------------------------------------------------
    always_comb begin
        bundle = '0;
        for (int pair = 0; pair < PAIRS; pair++) begin
            bundle = bundle | shifted[pair];
        end
    end

    // ------------------------------------------------------------------------
    // Running offset
    // ------------------------------------------------------------------------
    // The beat length is summed one stage ahead, so the loop holds only
    // this 8-bit add. The offset restarts at 0 after the last beat of a draw.
    logic [7:0] offset;
    logic [8:0] offset_sum;

    assign offset_sum = {1'b0, offset} + {1'b0, sum_total};

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            offset <= 8'd0;
        end else if (bundle_load) begin
            offset <= sum_last ? 8'd0 : offset_sum[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Bundle stage register
    // ------------------------------------------------------------------------
    logic [BUNDLE-1:0] bundle_bits;
    logic [7:0]        bundle_offset;
    logic              bundle_crossing;
    logic              bundle_partial;
    logic              bundle_first;
    logic              bundle_last;
    logic              bundle_clock;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            bundle_valid <= 1'b0;
        end else if (bundle_free) begin
            bundle_valid <= sum_valid;
        end
    end

    psw_clock_gate u_gate_bundle (
        .clk         (unit_clock),
        .enable      (bundle_load),
        .test_enable (scan_en),
        .gated_clock (bundle_clock)
    );

    always_ff @(posedge bundle_clock) begin
        bundle_bits     <= bundle;
        bundle_offset   <= offset;
        bundle_crossing <= offset_sum[8];
        bundle_partial  <= offset_sum[7:0] != 8'd0;
        bundle_first    <= sum_first;
        bundle_last     <= sum_last;
    end

    // ------------------------------------------------------------------------
    // Placement stage register
    // ------------------------------------------------------------------------
    logic [SPREAD-1:0] place_bits;
    logic              place_crossing;
    logic              place_partial;
    logic              place_first;
    logic              place_last;
    logic              place_clock;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            place_valid <= 1'b0;
        end else if (place_free) begin
            place_valid <= bundle_valid;
        end
    end

    psw_clock_gate u_gate_place (
        .clk         (unit_clock),
        .enable      (place_load),
        .test_enable (scan_en),
        .gated_clock (place_clock)
    );

    always_ff @(posedge place_clock) begin
        place_bits     <= SPREAD'(bundle_bits) << bundle_offset;
        place_crossing <= bundle_crossing;
        place_partial  <= bundle_partial;
        place_first    <= bundle_first;
        place_last     <= bundle_last;
    end

    // ------------------------------------------------------------------------
    // Word sequencing
    // ------------------------------------------------------------------------
    // A beat sends at most three words in order: the draw header on a first
    // beat, the word that the beat completes, and the padded tail on a last
    // beat. The accumulator holds the bits of the word in progress.
    logic [255:0] accumulator;
    logic [255:0] merged;
    logic         header_sent;
    logic         crossing_sent;
    logic         output_free;
    logic         want_header;
    logic         want_crossing;
    logic         want_flush;
    logic         header_step;
    logic         crossing_step;
    logic         flush_step;
    logic         word_load;
    logic         accumulator_load;
    logic         accumulator_clock;
    logic         word_clock;

    assign merged        = accumulator | place_bits[255:0];
    assign output_free   = ~word_valid | word_ready;
    assign want_header   = place_valid & place_first & ~header_sent;
    assign want_crossing = place_valid & place_crossing & ~crossing_sent;
    assign want_flush    = place_valid & place_last & place_partial;

    assign header_step   = want_header & header_valid & output_free;
    assign crossing_step = ~want_header & want_crossing & output_free;
    assign flush_step    = ~want_header & ~want_crossing & want_flush & output_free;

    // A beat retires in the cycle that sends its last word, or at once when
    // it sends none
    assign place_retire     = place_valid & (~want_header | header_step) & (~want_crossing | crossing_step) & (~want_flush | flush_step);
    assign word_load        = header_step | crossing_step | flush_step;
    assign accumulator_load = crossing_step | flush_step | place_retire;
    assign header_ready     = want_header & output_free;

    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            header_sent   <= 1'b0;
            crossing_sent <= 1'b0;
        end else if (place_retire) begin
            header_sent   <= 1'b0;
            crossing_sent <= 1'b0;
        end else begin
            header_sent   <= header_sent | header_step;
            crossing_sent <= crossing_sent | crossing_step;
        end
    end

    // The accumulator is cleared at reset because the first draw merges into it
    psw_clock_gate u_gate_accumulator (
        .clk         (unit_clock),
        .enable      (accumulator_load | logic_reset),
        .test_enable (scan_en),
        .gated_clock (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        if (logic_reset | flush_step) begin
            accumulator <= '0;
        end else if (crossing_step) begin
            accumulator <= 256'(place_bits[SPREAD-1:256]);
        end else begin
            accumulator <= merged;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    always_ff @(posedge unit_clock) begin
        if (logic_reset) begin
            word_valid <= 1'b0;
        end else if (output_free) begin
            word_valid <= word_load;
        end
    end

    psw_clock_gate u_gate_word (
        .clk         (unit_clock),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
        if (header_step) begin
            word_data <= header_data;
        end else if (crossing_sent) begin
            word_data <= accumulator;
        end else begin
            word_data <= merged;
        end
        word_header <= header_step;
    end

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    assign occupied = skid_valid
                    | sum_valid
                    | bundle_valid
                    | place_valid
                    | header_sent
                    | crossing_sent
                    | word_valid;

endmodule
