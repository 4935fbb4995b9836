// ============================================================================
// psq_revision.sv  Revision field built from kit tie cells
// ============================================================================

module psq_revision #(
    parameter logic [3:0] BASE_REVISION  = 4'd1,
    parameter logic [3:0] METAL_REVISION = 4'd0
) (
    output logic [7:0] revision
);

    localparam logic [7:0] VALUE = {BASE_REVISION, METAL_REVISION};

    // Each bit has a tie cell of the other value beside its own, so a metal
    // revision moves the bit's net to the other cell in metal and vias only.
    // Keep holds the unloaded cell through synthesis.
    for (genvar i = 0; i < 8; i++) begin : g_bit
        if (VALUE[i]) begin : g_cell
            (* keep *) sg13g2_tiehi u_value (.L_HI (revision[i]));
            (* keep *) sg13g2_tielo u_alternate (.L_LO ());
        end else begin : g_cell
            (* keep *) sg13g2_tielo u_value (.L_LO (revision[i]));
            (* keep *) sg13g2_tiehi u_alternate (.L_HI ());
        end
    end

endmodule
