// ============================================================================
// psw_tb_stimulus.sv  Mesh streams, beats and ready patterns
// ============================================================================
`ifndef PSW_TB_STIMULUS_SV
`define PSW_TB_STIMULUS_SV
package psw_tb_stimulus;

    typedef struct packed {
        bit [15:0]  gap;
        bit [15:0]  side;
        bit [511:0] data;
    } beat_t;

    // ------------------------------------------------------------------------
    // Random source
    // ------------------------------------------------------------------------
    // The bench keeps its own generator so that both simulators see the same
    // stream for one seed.
    class psw_random;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 64'd0) begin
                state = 64'd1;
            end
            repeat (8) void'(next());
        endfunction

        function bit [63:0] next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int below(int limit);
            bit [63:0] value = next();
            if (limit <= 1) begin
                return 0;
            end
            return int'(value[62:31] % 32'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit coin();
            return below(2) == 1;
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function bit [511:0] wide();
            bit [511:0] value;
            for (int part = 0; part < 8; part++) begin
                value[64*part +: 64] = next();
            end
            return value;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // FP32 encoding
    // ------------------------------------------------------------------------
    // Encodes value * 2^-scale. Magnitudes below 2^24 are exact.
    function automatic bit [31:0] fp32(longint value, int scale);
        bit        sign;
        longint    magnitude;
        int        top;
        int        field;
        bit [63:0] mantissa;
        if (value == 0) begin
            return 32'd0;
        end
        sign      = value < 0;
        magnitude = sign ? -value : value;
        top       = 0;
        for (int bit_index = 0; bit_index < 63; bit_index++) begin
            if (magnitude[bit_index]) begin
                top = bit_index;
            end
        end
        field = top - scale + 127;
        if (field >= 255) begin
            return {sign, 8'hFF, 23'd0};
        end
        if (field <= 0) begin
            return {sign, 31'd0};
        end
        if (top >= 23) begin
            mantissa = 64'(magnitude) >> (top - 23);
        end else begin
            mantissa = 64'(magnitude) << (23 - top);
        end
        return {sign, 8'(field), mantissa[22:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Beat construction
    // ------------------------------------------------------------------------
    function automatic bit [3:0] lane_mask(int lanes);
        case (lanes)
            0:       return 4'b0000;
            1:       return 4'b0001;
            2:       return 4'b0011;
            3:       return 4'b0111;
            default: return 4'b1111;
        endcase
    endfunction

    function automatic beat_t config_beat(bit [31:0] minimum_x, bit [31:0] minimum_y,
                                          bit [31:0] minimum_z, bit [7:0] exponent_x,
                                          bit [7:0] exponent_y, bit [7:0] exponent_z,
                                          bit [63:0] stream_base, bit [15:0] draw_number);
        beat_t beat;
        beat.gap          = 16'd0;
        beat.side         = 16'h0010;
        beat.data         = '0;
        beat.data[31:0]   = minimum_x;
        beat.data[63:32]  = minimum_y;
        beat.data[95:64]  = minimum_z;
        beat.data[103:96] = exponent_x;
        beat.data[111:104] = exponent_y;
        beat.data[119:112] = exponent_z;
        beat.data[191:128] = stream_base;
        beat.data[207:192] = draw_number;
        return beat;
    endfunction

    // ------------------------------------------------------------------------
    // Ready patterns
    // ------------------------------------------------------------------------
    typedef enum int {
        READY_ALWAYS,
        READY_RANDOM,
        READY_TOGGLE,
        READY_STRETCH,
        READY_MIXED
    } ready_mode_t;

    class psw_ready;
        psw_random   random;
        ready_mode_t mode;
        int          percent;
        int          low_max;
        int          high_max;
        bit          level;
        int          run_left;
        ready_mode_t phase_mode;
        int          phase_percent;
        int          phase_low_max;
        int          phase_left;

        function new(psw_random source);
            random     = source;
            mode       = READY_ALWAYS;
            percent    = 50;
            low_max    = 40;
            high_max   = 40;
            level      = 1'b1;
            run_left   = 0;
            phase_left = 0;
        endfunction

        function void set(ready_mode_t new_mode, int new_percent = 50, int new_low_max = 40,
                          int new_high_max = 40);
            mode       = new_mode;
            percent    = new_percent;
            low_max    = new_low_max;
            high_max   = new_high_max;
            run_left   = 0;
            phase_left = 0;
        endfunction

        function bit step(ready_mode_t step_mode, int step_percent, int step_low_max);
            case (step_mode)
                READY_ALWAYS: begin
                    level = 1'b1;
                end
                READY_RANDOM: begin
                    level = random.chance(step_percent);
                end
                READY_TOGGLE: begin
                    level = !level;
                end
                default: begin
                    if (run_left == 0) begin
                        level    = !level;
                        if (level) begin
                            run_left = random.range(1, high_max);
                        end else begin
                            run_left = random.range(1, step_low_max);
                        end
                    end
                    run_left--;
                end
            endcase
            return level;
        endfunction

        function bit next();
            if (mode != READY_MIXED) begin
                return step(mode, percent, low_max);
            end
            if (phase_left == 0) begin
                phase_mode    = ready_mode_t'(random.below(4));
                phase_percent = random.range(10, 90);
                phase_low_max = random.range(2, low_max);
                phase_left    = random.range(50, 600);
                run_left      = 0;
            end
            phase_left--;
            return step(phase_mode, phase_percent, phase_low_max);
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Mesh streams
    // ------------------------------------------------------------------------
    class psw_mesh;
        psw_random   random;
        bit [95:0]   position[int unsigned];
        int unsigned stream[$];

        // Bounds of the last built mesh, in 1/256 pixel
        longint lowest_x;
        longint lowest_y;
        longint highest_x;
        longint highest_y;

        function new(psw_random source);
            random = source;
        endfunction

        // Gives an index its position once, so every later use agrees
        function void place(int unsigned index, longint x_fixed, longint y_fixed);
            longint z_fixed;
            if (position.exists(index)) begin
                return;
            end
            z_fixed = longint'(random.below(1 << 20));
            position[index] = {fp32(z_fixed, 20), fp32(y_fixed, 8), fp32(x_fixed, 8)};
        endfunction

        function bit [95:0] position_of(int unsigned index);
            longint x_fixed;
            longint y_fixed;
            if (!position.exists(index)) begin
                x_fixed = longint'(random.below(1 << 22));
                y_fixed = longint'(random.below(1 << 22));
                place(index, x_fixed, y_fixed);
            end
            return position[index];
        endfunction

        function bit [127:0] lane(int unsigned index);
            return {position_of(index), index};
        endfunction

        // Triangle list over a width x height grid, index = base + y * width + x
        function void build(int count, int width, bit tiled, int unsigned base, int split = 0);
            int     quads_per_row;
            int     rows;
            int     spacing;
            longint origin_x;
            longint origin_y;
            longint x_fixed;
            longint y_fixed;

            stream.delete();
            quads_per_row = width - 1;
            rows          = (count + 6 * quads_per_row - 1) / (6 * quads_per_row);
            if (tiled) begin
                rows = ((rows + 7) / 8) * 8;
            end
            spacing  = random.range(1, 24);
            origin_x = longint'(random.range(0, 2048));
            origin_y = longint'(random.range(0, 2048));

            for (int y = 0; y <= rows; y++) begin
                for (int x = 0; x < width; x++) begin
                    x_fixed = (origin_x + longint'(x * spacing)) * 256 + longint'(random.range(-64, 64));
                    y_fixed = (origin_y + longint'(y * spacing)) * 256 + longint'(random.range(-64, 64));
                    place(base + y * width + x, x_fixed, y_fixed);
                end
            end
            lowest_x  = (origin_x - 1) * 256;
            lowest_y  = (origin_y - 1) * 256;
            highest_x = (origin_x + longint'(width * spacing) + 1) * 256;
            highest_y = (origin_y + (longint'(rows) + 1) * longint'(spacing) + 1) * 256;

            if (tiled) begin
                for (int tile_y = 0; tile_y < rows; tile_y += 8) begin
                    for (int tile_x = 0; tile_x < quads_per_row; tile_x += 8) begin
                        for (int y = tile_y; y < tile_y + 8 && y < rows; y++) begin
                            for (int x = tile_x; x < tile_x + 8 && x < quads_per_row; x++) begin
                                quad(base, width, x, y, split);
                            end
                        end
                    end
                end
            end else begin
                for (int y = 0; y < rows; y++) begin
                    for (int x = 0; x < quads_per_row; x++) begin
                        quad(base, width, x, y, split);
                    end
                end
            end
            while (stream.size() > count) begin
                void'(stream.pop_back());
            end
        endfunction

        // Two triangles of one quad, split along either diagonal in one of
        // four vertex orders
        function void quad(int unsigned base, int width, int x, int y, int split);
            int unsigned corner;
            int unsigned right;
            int unsigned below;
            int unsigned across;
            corner = base + y * width + x;
            right  = corner + 1;
            below  = corner + width;
            across = corner + width + 1;
            case (split)
                1: begin
                    stream.push_back(corner);
                    stream.push_back(right);
                    stream.push_back(across);
                    stream.push_back(corner);
                    stream.push_back(across);
                    stream.push_back(below);
                end
                2: begin
                    stream.push_back(corner);
                    stream.push_back(right);
                    stream.push_back(below);
                    stream.push_back(right);
                    stream.push_back(across);
                    stream.push_back(below);
                end
                3: begin
                    stream.push_back(corner);
                    stream.push_back(right);
                    stream.push_back(below);
                    stream.push_back(below);
                    stream.push_back(right);
                    stream.push_back(across);
                end
                default: begin
                    stream.push_back(corner);
                    stream.push_back(below);
                    stream.push_back(right);
                    stream.push_back(right);
                    stream.push_back(below);
                    stream.push_back(across);
                end
            endcase
        endfunction

        // Smallest exponent whose 16-bit grid covers the span, plus a random step
        function int fitting_exponent(longint span_fixed, int extra);
            int exponent;
            exponent = -8;
            while ((span_fixed >>> (8 + exponent)) >= 65536 && exponent < 20) begin
                exponent++;
            end
            return exponent + extra;
        endfunction

        // Configuration fitted to the last built mesh
        function beat_t fitted_config(bit [63:0] stream_base, bit [15:0] draw_number, int extra);
            int exponent_x;
            int exponent_y;
            exponent_x = fitting_exponent(highest_x - lowest_x, extra);
            exponent_y = fitting_exponent(highest_y - lowest_y, extra);
            return config_beat(fp32(lowest_x, 8), fp32(lowest_y, 8), 32'd0,
                               8'(exponent_x), 8'(exponent_y), 8'(-16 + extra),
                               stream_base, draw_number);
        endfunction
    endclass

endpackage

`endif
