// ============================================================================
// lost_edges.sv  Lost clock edges at gates and unit flops
// ============================================================================
`timescale 1ns/1ps

package psw_lost_edge_count;

    localparam int PRINT_LIMIT = 5;

    int gates      = 0;
    int unit_gates = 0;
    int flops      = 0;
    int lost       = 0;

endpackage

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------
// An open gate whose own clock input stays low at an edge of the free clock
// has lost that edge. The enable is read in the active region of the edge,
// before any register update of that edge.
module psw_lost_edge_gate (
    input logic free_clock,
    input logic CLK,
    input logic ENA,
    input logic SE
);

    import psw_lost_edge_count::*;

    realtime free_rise = -1.0;
    realtime gate_rise = -2.0;
    logic    open_at_edge = 1'b0;
    int      edge_number = 0;
    int      lost_here = 0;

    initial begin
        string path;
        path = $sformatf("%m");
        gates++;
        for (int start = 0; start + 11 <= path.len(); start++) begin
            if (path.substr(start, start + 10) == "u_gate_unit") begin
                unit_gates++;
                break;
            end
        end
    end

    always @(posedge CLK) begin
        gate_rise = $realtime;
    end

    always @(posedge free_clock) begin
        free_rise    = $realtime;
        open_at_edge = ENA | SE;
        edge_number++;
    end

    always @(negedge free_clock) begin
        if (open_at_edge === 1'b1 && gate_rise != free_rise) begin
            lost++;
            lost_here++;
            if (lost_here <= PRINT_LIMIT) begin
                $display("LOST EDGE gate %m edge %0d time %0.3f ns", edge_number, free_rise);
            end
        end
    end

    final begin
        if (lost_here > PRINT_LIMIT) begin
            $display("LOST EDGE gate %m %0d edges in all", lost_here);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Flop under a unit gate
// ----------------------------------------------------------------------------
// A flop that was not clocked at an edge of the free clock must have held
// its state, so its D before that edge must equal its state. A flop with an
// unknown D or state, as before the first reset, is not judged.
module psw_lost_edge_flop #(
    parameter string NAME = ""
) (
    input logic free_clock,
    input logic clock,
    input logic d,
    input logic state
);

    import psw_lost_edge_count::*;

    realtime free_rise = -1.0;
    realtime flop_rise = -2.0;
    logic    d_at_edge = 1'b0;
    logic    state_at_edge = 1'b0;
    int      edge_number = 0;
    int      lost_here = 0;

    initial begin
        flops++;
    end

    always @(posedge clock) begin
        flop_rise = $realtime;
    end

    always @(posedge free_clock) begin
        free_rise     = $realtime;
        d_at_edge     = d;
        state_at_edge = state;
        edge_number++;
    end

    always @(negedge free_clock) begin
        if (flop_rise != free_rise && !$isunknown({d_at_edge, state_at_edge})
            && d_at_edge != state_at_edge) begin
            lost++;
            lost_here++;
            if (lost_here <= PRINT_LIMIT) begin
                $display("LOST EDGE flop %s edge %0d time %0.3f ns state %b next %b",
                         NAME, edge_number, free_rise, state_at_edge, d_at_edge);
            end
        end
    end

    final begin
        if (lost_here > PRINT_LIMIT) begin
            $display("LOST EDGE flop %s %0d edges in all", NAME, lost_here);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Totals
// ----------------------------------------------------------------------------
module psw_lost_edge_summary;

    import psw_lost_edge_count::*;

    final begin
        $display("LOST EDGES gates %0d unit_gates %0d flops %0d lost %0d", gates, unit_gates, flops, lost);
    end

endmodule

bind ICGx2_ASAP7_75t_L psw_lost_edge_gate u_lost_edge (
    .free_clock (psw.clk),
    .CLK        (CLK),
    .ENA        (ENA),
    .SE         (SE)
);

bind psw psw_lost_edge_summary u_lost_edge_summary ();
