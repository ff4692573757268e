// ============================================================================
// unit_gate_probe.sv  Finds, forces and counts the unit clock gates
// ============================================================================
`timescale 1ns/1ps

// An instance sits in every psw_clock_gate and acts only where that gate's
// instance is named u_gate_unit.
module psw_unit_gate_probe;

    localparam string UNIT_GATE = ".u_gate_unit";

    string gate;
    bit    unit = 1'b0;
    int    edges = 0;
    int    open_edges = 0;
    bit    passed = 1'b0;
    bit    open_before = 1'b0;

    // Instance path of the enclosing gate
    initial begin
        gate = $sformatf("%m");
        for (int position = gate.len() - 1; position > 0; position--) begin
            if (gate[position] == ".") begin
                gate = gate.substr(0, position - 1);
                break;
            end
        end
        if (gate.len() > UNIT_GATE.len()) begin
            unit = gate.substr(gate.len() - UNIT_GATE.len(), gate.len() - 1) == UNIT_GATE;
        end
        if (unit) begin
            $display("UNITGATE found %s", gate);
            if ($test$plusargs("unit_gates_open")) begin
                force psw_clock_gate.enable = 1'b1;
                $display("UNITGATE forced %s", gate);
            end
        end
    end

    // Open edges
    // An edge counts as open when the gated clock rose with it. A line is
    // written at every change, so the share can be taken over any window.
    real edge_time;
    bit  rose = 1'b0;

    always @(posedge psw_clock_gate.clk) begin
        edge_time = $realtime;
        rose = 1'b1;
    end

    always @(posedge psw_clock_gate.gated_clock) begin
        passed = 1'b1;
    end

    always @(negedge psw_clock_gate.clk) begin
        if (unit && rose) begin
            edges++;
            open_edges += int'(passed);
            if (edges == 1 || passed != open_before) begin
                $display("UNITGATE open %s %0d %0.3f %0d", gate, edges, edge_time, passed);
            end
            open_before = passed;
        end
        rose = 1'b0;
        passed = 1'b0;
    end

    final begin
        if (unit) begin
            $display("UNITGATE end %s %0d %0.3f %0d", gate, edges, edge_time, open_edges);
        end
    end

endmodule

bind psw_clock_gate psw_unit_gate_probe u_unit_gate_probe ();
