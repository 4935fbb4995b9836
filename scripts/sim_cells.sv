// ============================================================================
// sim_cells.sv  Clock gate and signal pad models for netlist simulation
// ============================================================================

// The Liberty view describes the clock gate by a state table, which
// read_liberty does not turn into logic.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_IOPadIn (
    input  pad,
    output p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    output pad,
    input  c2p
);

    assign pad = c2p;

endmodule
