// ============================================================================
// four_state_tb.sv  Control outputs known after reset, from an unset start
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam real VCLK_PERIOD = 11.111;
    localparam real RCLK_PERIOD = 11.111;
    localparam real HCLK_PERIOD = 20.0;

    logic        vclk;
    logic        rst_n;
    logic        host_rst_n;
    wire  [39:0] vec_out;
    wire         vec_clk_out;
    wire         stat_run;
    wire         stat_fail;
    wire         stat_err;
    logic [11:0] ret_in;
    logic        ret_clk;
    logic        host_clk;
    logic [3:0]  host_rx_data;
    logic        host_rx_valid;
    wire  [3:0]  host_tx_data;
    wire         host_tx_valid;
    logic        test_mode;

    zydeco_psq dut (
        .vclk          (vclk),
        .rst_n         (rst_n),
        .host_rst_n    (host_rst_n),
        .vec_out       (vec_out),
        .vec_clk_out   (vec_clk_out),
        .stat_run      (stat_run),
        .stat_fail     (stat_fail),
        .stat_err      (stat_err),
        .ret_in        (ret_in),
        .ret_clk       (ret_clk),
        .host_clk      (host_clk),
        .host_rx_data  (host_rx_data),
        .host_rx_valid (host_rx_valid),
        .host_tx_data  (host_tx_data),
        .host_tx_valid (host_tx_valid),
        .test_mode     (test_mode)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The return clock starts 3 ns after the vector clock, since only its
    // phase is unknown.
    initial begin
        vclk = 1'b0;
        forever #(VCLK_PERIOD / 2) vclk = ~vclk;
    end

    initial begin
        ret_clk = 1'b0;
        #3;
        forever #(RCLK_PERIOD / 2) ret_clk = ~ret_clk;
    end

    initial begin
        host_clk = 1'b0;
        forever #(HCLK_PERIOD / 2) host_clk = ~host_clk;
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    wire [44:0] controls = {stat_run, stat_fail, stat_err, host_tx_valid, vec_clk_out, vec_out};

    bit checking;
    int unknown;

    task automatic report_unknown(input string when);
        string names = "";
        if ((^stat_run) === 1'bx)      names = {names, " stat_run"};
        if ((^stat_fail) === 1'bx)     names = {names, " stat_fail"};
        if ((^stat_err) === 1'bx)      names = {names, " stat_err"};
        if ((^host_tx_valid) === 1'bx) names = {names, " host_tx_valid"};
        if ((^vec_clk_out) === 1'bx)   names = {names, " vec_clk_out"};
        for (int index = 0; index < 40; index++) begin
            if ((^vec_out[index]) === 1'bx) names = {names, $sformatf(" vec_out[%0d]", index)};
        end
        if (names != "") begin
            if (unknown < 10) begin
                $display("FAIL  %s at %0d ns:%s", when, $time, names);
            end
            unknown++;
        end
    endtask

    always @(controls) begin
        if (checking) begin
            report_unknown("unknown or floating");
        end
    end

    // ------------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------------
    // Both resets are asserted from time 0 with every register unset, held
    // for 200 ns with the clocks running, and released together. From the
    // middle of the reset to the end of the run no control output may be
    // unknown, at any change and at each sampling point.
    initial begin
        rst_n         = 1'b0;
        host_rst_n    = 1'b0;
        test_mode     = 1'b0;
        host_rx_valid = 1'b0;
        host_rx_data  = 4'h0;
        ret_in        = 12'h000;
        unknown       = 0;
        checking      = 1'b0;

        #100;
        checking = 1'b1;
        report_unknown("during reset");

        #100;
        rst_n      = 1'b1;
        host_rst_n = 1'b1;

        repeat (400) begin
            @(posedge vclk);
            #1;
            report_unknown("after reset, vclk high");
            @(negedge vclk);
            #1;
            report_unknown("after reset, vclk low");
        end

        if (unknown > 0) begin
            $display("four-state: FAIL, %0d samples with an unknown control output", unknown);
            $fatal(1);
        end
        $display("PASS  stat_run stat_fail stat_err host_tx_valid vec_clk_out vec_out known from 100 ns into reset to %0d ns",
                 $time);
        $display("four-state: PASS");
        $finish;
    end

endmodule
