// ============================================================================
// psw_tb_model.sv  Reference model of the position stream writer
// ============================================================================
`ifndef PSW_TB_MODEL_SV
`define PSW_TB_MODEL_SV
package psw_tb_model;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam int SEGMENT_VERTICES = 16384;
    localparam int TABLE_ENTRIES    = 4096;
    localparam int FIXED_MAX        = (1 << 25) - 1;
    localparam int FIXED_MIN        = -(1 << 25);
    localparam bit [15:0] PAD       = 16'hFFFF;

    // ------------------------------------------------------------------------
    // Index fold
    // ------------------------------------------------------------------------
    function automatic bit [11:0] fold_hash(bit [31:0] index);
        return index[11:0] ^ index[23:12] ^ {4'b0000, index[31:24]};
    endfunction

    // Bank offset of each set, sets 16r to 16r + 15 in row r
    localparam bit [3:0] BANK_OFFSET [256] = '{
        4'he, 4'h8, 4'h6, 4'h0, 4'h8, 4'h1, 4'h9, 4'h4, 4'h1, 4'h9, 4'h8, 4'h9, 4'h2, 4'he, 4'h4, 4'h1,
        4'ha, 4'hf, 4'h3, 4'h8, 4'h6, 4'h0, 4'he, 4'h0, 4'h5, 4'h1, 4'hd, 4'h7, 4'h5, 4'h2, 4'he, 4'h0,
        4'h5, 4'hd, 4'ha, 4'h4, 4'h8, 4'hf, 4'he, 4'h3, 4'h6, 4'ha, 4'h3, 4'h9, 4'h5, 4'h2, 4'hf, 4'h1,
        4'h5, 4'hc, 4'h4, 4'h7, 4'hb, 4'h0, 4'h4, 4'h6, 4'h5, 4'h2, 4'he, 4'ha, 4'h1, 4'h5, 4'h6, 4'h2,
        4'hc, 4'hd, 4'hf, 4'hd, 4'h1, 4'ha, 4'hc, 4'h4, 4'ha, 4'h4, 4'hc, 4'h0, 4'ha, 4'h1, 4'h6, 4'hb,
        4'hf, 4'h4, 4'hd, 4'hf, 4'h4, 4'h7, 4'h4, 4'h5, 4'hf, 4'hb, 4'he, 4'hc, 4'hb, 4'h0, 4'he, 4'h9,
        4'h8, 4'hd, 4'h3, 4'ha, 4'h4, 4'h8, 4'h3, 4'hf, 4'hb, 4'h1, 4'hf, 4'h9, 4'h2, 4'ha, 4'hb, 4'h1,
        4'h9, 4'hb, 4'h1, 4'hd, 4'h3, 4'hf, 4'h2, 4'h6, 4'h1, 4'h5, 4'hd, 4'hb, 4'hf, 4'h6, 4'hd, 4'hc,
        4'h5, 4'h8, 4'h3, 4'h6, 4'h8, 4'h2, 4'h3, 4'hf, 4'hc, 4'hb, 4'hd, 4'h4, 4'h6, 4'hc, 4'hf, 4'h5,
        4'h7, 4'h2, 4'hc, 4'hf, 4'h2, 4'h9, 4'he, 4'hc, 4'h2, 4'h5, 4'hf, 4'hd, 4'hc, 4'h5, 4'h9, 4'hf,
        4'h4, 4'h9, 4'h2, 4'ha, 4'he, 4'h3, 4'h4, 4'h2, 4'hf, 4'h1, 4'hb, 4'he, 4'hf, 4'h8, 4'h0, 4'he,
        4'h5, 4'h8, 4'h6, 4'h5, 4'hf, 4'hd, 4'hb, 4'h0, 4'hd, 4'h8, 4'hc, 4'hf, 4'h2, 4'ha, 4'h6, 4'h1,
        4'h2, 4'h3, 4'h5, 4'h9, 4'he, 4'h3, 4'h9, 4'h3, 4'he, 4'h0, 4'h4, 4'hf, 4'hd, 4'h7, 4'hf, 4'h7,
        4'hc, 4'h7, 4'h4, 4'h9, 4'h4, 4'hf, 4'h4, 4'h6, 4'ha, 4'h1, 4'h2, 4'h5, 4'h1, 4'h2, 4'he, 4'ha,
        4'hb, 4'ha, 4'h2, 4'h4, 4'hd, 4'h8, 4'h1, 4'ha, 4'h2, 4'h5, 4'h9, 4'h5, 4'h2, 4'hc, 4'h0, 4'h1,
        4'hf, 4'ha, 4'h1, 4'h9, 4'h1, 4'h7, 4'h5, 4'h6, 4'h0, 4'h9, 4'h2, 4'ha, 4'h6, 4'hf, 4'h6, 4'ha
    };

    function automatic int fold_bank(bit [31:0] index);
        bit [11:0] hash = fold_hash(index);
        return int'(hash[3:0] ^ BANK_OFFSET[hash[11:4]]);
    endfunction

    function automatic int fold_set(bit [31:0] index);
        bit [11:0] hash = fold_hash(index);
        return int'(hash[11:4]);
    endfunction

    // Another index with the same bank and set and a different tag
    function automatic bit [31:0] fold_alias(bit [31:0] index, bit [19:0] tag_change);
        bit [31:0] result;
        result[31:12] = index[31:12] ^ tag_change;
        result[11:0]  = index[11:0] ^ tag_change[11:0] ^ {4'b0000, tag_change[19:12]};
        return result;
    endfunction

    // Another index with the same tag and bank, in the set `step` further on
    function automatic bit [31:0] bank_mate(bit [31:0] index, int step);
        bit [11:0] hash;
        bit [7:0]  set;
        bit [3:0]  bank;
        hash = fold_hash(index);
        set  = hash[11:4] + 8'(step);
        bank = hash[3:0] ^ BANK_OFFSET[hash[11:4]];
        hash = {set, bank ^ BANK_OFFSET[set]};
        return {index[31:12], hash ^ index[23:12] ^ {4'b0000, index[31:24]}};
    endfunction

    // ------------------------------------------------------------------------
    // Lane mask
    // ------------------------------------------------------------------------
    // From release 1.4 a mask is taken as its run of ones from lane 0, and the
    // lane at its lowest 0 bit and every lane above it are dropped
    function automatic int taken_lanes(bit [3:0] mask);
        int lanes;
        lanes = 0;
        while (lanes < 4 && mask[lanes]) begin
            lanes++;
        end
        return lanes;
    endfunction

    // ------------------------------------------------------------------------
    // Quantization
    // ------------------------------------------------------------------------
    function automatic int fixed_point(bit [31:0] value, bit signed [7:0] exponent);
        int     field;
        int     shift;
        longint mantissa;
        longint magnitude;
        field = int'(value[30:23]);
        if (field == 0) begin
            return 0;
        end
        if (field == 255) begin
            return value[31] ? FIXED_MIN : FIXED_MAX;
        end
        mantissa = longint'({1'b1, value[22:0]});
        shift    = field - 150 + 8 - int'(exponent);

        // A mantissa of at least 2^23 shifted left by three is past the range
        if (shift >= 3) begin
            return value[31] ? FIXED_MIN : FIXED_MAX;
        end
        if (shift >= 0) begin
            magnitude = mantissa << shift;
            if (value[31]) begin
                return (magnitude > (longint'(1) << 25)) ? FIXED_MIN : int'(-magnitude);
            end
            return (magnitude > longint'(FIXED_MAX)) ? FIXED_MAX : int'(magnitude);
        end

        // Floor of a negative value rounds its magnitude up
        shift = -shift;
        if (shift >= 24) begin
            return value[31] ? -1 : 0;
        end
        if (value[31]) begin
            return -int'((mantissa + (longint'(1) << shift) - 1) >> shift);
        end
        return int'(mantissa >> shift);
    endfunction

    function automatic bit [15:0] quantize(bit [31:0] coordinate, bit [31:0] minimum,
                                           bit signed [7:0] exponent);
        int difference;
        int rounded;
        int remainder;
        difference = fixed_point(coordinate, exponent) - fixed_point(minimum, exponent);
        rounded    = difference >>> 8;
        remainder  = difference - rounded * 256;
        if (remainder > 128 || (remainder == 128 && rounded[0])) begin
            rounded = rounded + 1;
        end
        if (rounded < 0) begin
            return 16'd0;
        end
        if (rounded > 65535) begin
            return 16'hFFFF;
        end
        return rounded[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Delta coding
    // ------------------------------------------------------------------------
    function automatic bit [15:0] zigzag(bit [15:0] current, bit [15:0] previous);
        bit [15:0] delta = current - previous;
        return {delta[14:0], 1'b0} ^ {16{delta[15]}};
    endfunction

    function automatic int significant_bits(bit [15:0] value);
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (value[bit_index]) begin
                return bit_index + 1;
            end
        end
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Sequential model
    // ------------------------------------------------------------------------
    class psw_model;

        // Expected streams, oldest first
        bit [127:0] index_expected[$];
        bit [256:0] packed_expected[$];
        int         packed_draw[$];
        int         packed_word[$];

        // Configuration registers
        bit [31:0]        minimum[3];
        bit signed [7:0]  exponent[3];
        bit [63:0]        stream_base;
        bit [15:0]        draw_number;

        // Direct-mapped table, cleared by moving to a new generation
        bit [19:0] table_tag[TABLE_ENTRIES];
        bit [13:0] table_slot[TABLE_ENTRIES];
        int        table_generation[TABLE_ENTRIES];
        int        generation;
        int        slot_count;

        // Draw state
        bit        draw_open;
        int        draw_vertices;
        int        draws_started;
        bit [15:0] previous[3];
        bit [511:0] record_bits;
        int        record_offset;
        int        record_words;
        bit [127:0] index_beat;
        int        index_fill;

        // Counters
        int vertices_total;
        int new_total;
        int hit_total;
        int pad_total;
        int segment_starts;

        function new();
            generation     = 0;
            draws_started  = 0;
            vertices_total = 0;
            new_total      = 0;
            hit_total      = 0;
            pad_total      = 0;
            segment_starts = 0;
            for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
                table_generation[entry] = -1;
            end
            reset();
        endfunction

        function void reset();
            index_expected.delete();
            packed_expected.delete();
            packed_draw.delete();
            packed_word.delete();
            for (int axis = 0; axis < 3; axis++) begin
                minimum[axis]  = 32'd0;
                exponent[axis] = 8'sd0;
                previous[axis] = 16'd0;
            end
            stream_base   = 64'd0;
            draw_number   = 16'd0;
            generation    = generation + 1;
            slot_count    = 0;
            draw_open     = 1'b0;
            draw_vertices = 0;
            record_bits   = '0;
            record_offset = 0;
            record_words  = 0;
            index_beat    = '0;
            index_fill    = 0;
        endfunction

        // One accepted input beat
        function void accept(bit [511:0] data, bit [15:0] side);
            int lanes;
            if (side[4]) begin
                if (draw_open) begin
                    end_draw();
                end
                configure(data);
                return;
            end
            lanes = taken_lanes(side[3:0]);
            for (int lane = 0; lane < lanes; lane++) begin
                if (!draw_open) begin
                    start_draw();
                end
                vertex(data[128*lane +: 128]);
            end
            if (side[5]) begin
                if (!draw_open) begin
                    start_draw();
                end
                end_draw();
            end
        endfunction

        function void configure(bit [511:0] data);
            minimum[0]  = data[31:0];
            minimum[1]  = data[63:32];
            minimum[2]  = data[95:64];
            exponent[0] = data[103:96];
            exponent[1] = data[111:104];
            exponent[2] = data[119:112];
            stream_base = data[191:128];
            draw_number = data[207:192];
        endfunction

        function void start_draw();
            bit [255:0] header;
            header           = '0;
            header[63:0]     = stream_base;
            header[79:64]    = draw_number;
            header[127:96]   = minimum[0];
            header[159:128]  = minimum[1];
            header[191:160]  = minimum[2];
            header[199:192]  = exponent[0];
            header[207:200]  = exponent[1];
            header[215:208]  = exponent[2];
            packed_expected.push_back({1'b1, header});
            packed_draw.push_back(draws_started);
            packed_word.push_back(-1);
            draw_number   = draw_number + 16'd1;
            draws_started = draws_started + 1;
            draw_open     = 1'b1;
            draw_vertices = 0;
            record_bits   = '0;
            record_offset = 0;
            record_words  = 0;
            for (int axis = 0; axis < 3; axis++) begin
                previous[axis] = 16'd0;
            end
        endfunction

        function void end_draw();
            push_reference(PAD);
            while (index_fill != 0) begin
                push_reference(PAD);
            end
            if (record_offset > 0) begin
                push_record_word(record_bits[255:0]);
            end
            record_bits   = '0;
            record_offset = 0;
            draw_open     = 1'b0;
        endfunction

        function void push_reference(bit [15:0] code);
            index_beat[16*index_fill +: 16] = code;
            index_fill = index_fill + 1;
            if (code == PAD) begin
                pad_total++;
            end
            if (index_fill == 8) begin
                index_expected.push_back(index_beat);
                index_beat = '0;
                index_fill = 0;
            end
        endfunction

        function void push_record_word(bit [255:0] word);
            packed_expected.push_back({1'b0, word});
            packed_draw.push_back(draws_started - 1);
            packed_word.push_back(record_words);
            record_words++;
        endfunction

        function void vertex(bit [127:0] lane_data);
            bit [31:0] index;
            int        entry;
            bit [15:0] quantized[3];
            bit [15:0] zig[3];
            bit [15:0] largest;
            int        width;
            bit [63:0] record;

            index = lane_data[31:0];
            if (draw_vertices % SEGMENT_VERTICES == 0) begin
                generation = generation + 1;
                slot_count = 0;
                segment_starts++;
            end
            draw_vertices++;
            vertices_total++;

            // Lookup and insert
            entry = fold_bank(index) * 256 + fold_set(index);
            if (table_generation[entry] == generation && table_tag[entry] == index[31:12]) begin
                push_reference({2'b00, table_slot[entry]});
                hit_total++;
                return;
            end
            table_generation[entry] = generation;
            table_tag[entry]        = index[31:12];
            table_slot[entry]       = slot_count[13:0];
            push_reference({2'b01, slot_count[13:0]});
            slot_count++;
            new_total++;

            // Record of a new vertex
            largest = 16'd0;
            for (int axis = 0; axis < 3; axis++) begin
                quantized[axis] = quantize(lane_data[32 + 32*axis +: 32], minimum[axis], exponent[axis]);
                zig[axis]       = zigzag(quantized[axis], previous[axis]);
                previous[axis]  = quantized[axis];
                largest         = largest | zig[axis];
            end
            width  = significant_bits(largest);
            record = 64'(width);
            record = record | (64'(zig[0]) << 5);
            record = record | (64'(zig[1]) << (5 + width));
            record = record | (64'(zig[2]) << (5 + 2 * width));
            record_bits   = record_bits | (512'(record) << record_offset);
            record_offset = record_offset + 5 + 3 * width;
            if (record_offset >= 256) begin
                push_record_word(record_bits[255:0]);
                record_bits   = record_bits >> 256;
                record_offset = record_offset - 256;
            end
        endfunction

    endclass

endpackage

`endif
