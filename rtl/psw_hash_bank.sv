// ============================================================================
// psw_hash_bank.sv  Hash bank: crossbar register, table, valid bits
// ============================================================================
module psw_hash_bank #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                memory_clock,
    input  logic                scan_en,
    input  logic                logic_reset,

    // H1 crossbar
    input  logic                read_load,
    input  logic [LANES-1:0]    read_select,
    input  logic [8*LANES-1:0]  lane_set,
    input  logic [20*LANES-1:0] lane_tag,

    // Stage valids from the grant
    input  logic                read_h2,
    input  logic                read_h3,
    input  logic                clear,

    // H5 insert
    input  logic [LANES-1:0]    write_select,
    input  logic [8*LANES-1:0]  insert_set,
    input  logic [20*LANES-1:0] insert_tag,
    input  logic [14*LANES-1:0] insert_slot,

    // Write register, now and at the next edge
    output logic                parked,
    output logic                parked_next,

    // H3 result
    output logic                hit,
    output logic [13:0]         slot
);

    // ========================================================================
    // H2 crossbar register
    // ========================================================================
    logic        crossbar_clock;
    logic [7:0]  select_set;
    logic [19:0] select_tag;
    logic [7:0]  h2_set;
    logic [19:0] h2_tag;

    always_comb begin
        select_set = '0;
        select_tag = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (read_select[lane]) begin
                select_set = select_set | lane_set[8*lane+:8];
                select_tag = select_tag | lane_tag[20*lane+:20];
            end
        end
    end

    // Loaded for every request, granted or not: the grant is too late in
    // the cycle for a gate enable at the bank, and read_h2 qualifies the use.
    psw_clock_gate u_gate_crossbar (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clock (crossbar_clock)
    );

    always_ff @(posedge crossbar_clock) begin
        h2_set <= select_set;
        h2_tag <= select_tag;
    end

    // ========================================================================
    // H5 insert select
    // ========================================================================
    logic        write;
    logic [7:0]  write_set;
    logic [19:0] write_tag;
    logic [13:0] write_slot;

    always_comb begin
        write_set  = '0;
        write_tag  = '0;
        write_slot = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (write_select[lane]) begin
                write_set  = write_set  | insert_set[8*lane+:8];
                write_tag  = write_tag  | insert_tag[20*lane+:20];
                write_slot = write_slot | insert_slot[14*lane+:14];
            end
        end
    end

    assign write = |write_select;

    // ========================================================================
    // Write register
    // ========================================================================
    // A read takes the port. A write that meets one waits here and goes to
    // the macro in the next cycle without a read, ahead of any newer write.
    // The grant keeps a read away while this register may be full and a
    // write may arrive, so it never overflows.
    logic        park_load;
    logic        park_clock;
    logic [7:0]  parked_set;
    logic [19:0] parked_tag;
    logic [13:0] parked_slot;

    assign park_load   = write & (read_h2 | parked);
    assign parked_next = park_load | (parked & read_h2);

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            parked <= 1'b0;
        end else begin
            parked <= parked_next;
        end
    end

    psw_clock_gate u_gate_park (
        .clk         (clk),
        .enable      (park_load),
        .test_enable (scan_en),
        .gated_clock (park_clock)
    );

    always_ff @(posedge park_clock) begin
        parked_set  <= write_set;
        parked_tag  <= write_tag;
        parked_slot <= write_slot;
    end

    // ========================================================================
    // Table SRAM
    // ========================================================================
    logic        table_enable;
    logic        table_write;
    logic [7:0]  table_address;
    logic [33:0] table_data;
    logic [33:0] table_read;

    assign table_write   = ~read_h2 & (parked | write);
    assign table_enable  = read_h2 | parked | write;
    assign table_address = read_h2 ? h2_set : (parked ? parked_set : write_set);
    assign table_data    = parked ? {parked_tag, parked_slot} : {write_tag, write_slot};

    psw_sram_256x34 u_table (
        .clk          (memory_clock),
        .scan_en      (scan_en),
        .enable       (table_enable),
        .write_enable (table_write),
        .address      (table_address),
        .write_data   (table_data),
        .read_data    (table_read)
    );

    // ========================================================================
    // Valid bits
    // ========================================================================
    logic [255:0] valid_bits;
    logic [255:0] valid_set;
    logic         valid_wipe;

    assign valid_wipe = logic_reset | clear;

    always_comb begin
        valid_set = '0;
        valid_set[write_set] = write;
    end

    // Four gated groups of 64 sets; a wipe opens all of them
    for (genvar group = 0; group < 4; group++) begin : g_valid
        logic        group_clock;
        logic        group_load;
        logic [63:0] group_bits;

        assign group_load = valid_wipe | (write & (write_set[7:6] == 2'(group)));

        psw_clock_gate u_gate_valid (
            .clk         (clk),
            .enable      (group_load),
            .test_enable (scan_en),
            .gated_clock (group_clock)
        );

        always_ff @(posedge group_clock) begin
            group_bits <= (group_bits | valid_set[64*group+:64]) & {64{~valid_wipe}};
        end

        assign valid_bits[64*group+:64] = group_bits;
    end

    // ========================================================================
    // H3 register
    // ========================================================================
    // The valid bit is sampled at the edge that captures the SRAM read, with
    // a write at that edge included. A clear at that edge belongs to the
    // issue being read. A write arriving now or waiting in the write
    // register is newer than the macro, so it stands in for the read.
    logic        lookup_clock;
    logic        forward_new;
    logic        forward_parked;
    logic [19:0] forward_tag;
    logic [13:0] forward_slot;
    logic        h3_valid_bit;
    logic        h3_forward;
    logic        h3_forward_match;
    logic [13:0] h3_forward_slot;
    logic [19:0] h3_tag;

    assign forward_new    = write & (write_set == h2_set);
    assign forward_parked = parked & (parked_set == h2_set);
    assign forward_tag    = forward_new ? write_tag  : parked_tag;
    assign forward_slot   = forward_new ? write_slot : parked_slot;

    psw_clock_gate u_gate_lookup (
        .clk         (clk),
        .enable      (read_h2),
        .test_enable (scan_en),
        .gated_clock (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
        h3_valid_bit     <= (valid_bits[h2_set] | forward_new) & ~clear;
        h3_forward       <= forward_new | forward_parked;
        h3_forward_match <= forward_tag == h2_tag;
        h3_forward_slot  <= forward_slot;
        h3_tag           <= h2_tag;
    end

    // ========================================================================
    // H3 compare and result
    // ========================================================================
    logic result_clock;

    psw_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (read_h3),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always_ff @(posedge result_clock) begin
        hit  <= h3_valid_bit & (h3_forward ? h3_forward_match : table_read[33:14] == h3_tag);
        slot <= h3_forward ? h3_forward_slot : table_read[13:0];
    end

    // Checked only once the reset has acted, since the pipeline starts unknown
    assert property (@(posedge clk) disable iff (logic_reset !== 1'b0) ~(read_h2 & parked & write));

endmodule
