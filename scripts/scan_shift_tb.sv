// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain on a netlist
// ============================================================================

module scan_shift_tb;

    localparam int  CHAINS = 11;
    localparam time PERIOD = 50ns;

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

    zydeco_psq dut (.*);

    // ------------------------------------------------------------------------
    // Chain pads
    // ------------------------------------------------------------------------
    // Chains 0 to 8 run from ret_in to vec_out, chains 9 and 10 from
    // host_rx_data to host_tx_data.
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    assign ret_in       = {3'b000, scan_in[8:0]};
    assign host_rx_data = {2'b00, scan_in[10:9]};
    assign scan_out     = {host_tx_data[1:0], vec_out[8:0]};

    // ------------------------------------------------------------------------
    // Expected lengths
    // ------------------------------------------------------------------------
    // +lengths= lists the stitched length of each chain, comma-separated, in
    // chain order.
    int    length [CHAINS];
    int    longest;
    int    cycles;
    string lengths;

    initial begin
        int chain = 0;
        int start = 0;
        if (!$value$plusargs("lengths=%s", lengths)) begin
            $fatal(1, "FAIL  no +lengths= given");
        end
        for (int index = 0; index <= lengths.len(); index++) begin
            if (index == lengths.len() || lengths.getc(index) == ",") begin
                if (chain < CHAINS) begin
                    length[chain] = lengths.substr(start, index - 1).atoi();
                end
                chain++;
                start = index + 1;
            end
        end
        longest = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (chain != CHAINS || length[index] < 1) begin
                $fatal(1, "FAIL  +lengths=%s does not give %0d chain lengths", lengths, CHAINS);
            end
            longest = (length[index] > longest) ? length[index] : longest;
        end
        cycles = 2 * longest + 64;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each chain gets its own pseudo-random sequence. Data changes on the
    // falling edge, and the scan-out pads are sampled just before the rising
    // edge, so the bit applied before edge k shows before edge k + length.
    bit        applied  [];
    bit        observed [];
    bit [31:0] state    [CHAINS];

    function automatic bit [31:0] next_state(bit [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    initial begin
        vclk          = 1'b0;
        ret_clk       = 1'b0;
        host_clk      = 1'b0;
        rst_n         = 1'b1;
        host_rst_n    = 1'b1;
        test_mode     = 1'b1;
        host_rx_valid = 1'b1;
        scan_in       = '0;
        #1;
        applied  = new[CHAINS * cycles];
        observed = new[CHAINS * cycles];
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E37_79B9 * (chain + 1);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain]                    = next_state(state[chain]);
                applied[chain * cycles + cycle] = state[chain][0];
                scan_in[chain]                  = state[chain][0];
            end
            #(PERIOD / 2 - 1ns);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain * cycles + cycle] = scan_out[chain];
            end
            #1ns;
            vclk     = 1'b1;
            ret_clk  = 1'b1;
            host_clk = 1'b1;
            #(PERIOD / 2);
            vclk     = 1'b0;
            ret_clk  = 1'b0;
            host_clk = 1'b0;
        end
        judge();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    // The delay is measured over the second half of the run, after every
    // chain has been flushed, and must equal the stitched length.
    function automatic int measured_delay(int chain);
        for (int delay = 1; delay <= cycles / 2; delay++) begin
            bit same = 1'b1;
            for (int cycle = cycles / 2; cycle < cycles; cycle++) begin
                same &= observed[chain * cycles + cycle] == applied[chain * cycles + cycle - delay];
            end
            if (same) begin
                return delay;
            end
        end
        return 0;
    endfunction

    task automatic judge();
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int delay = measured_delay(chain);
            if (delay == length[chain]) begin
                $display("PASS  chain %2d  %4d flip-flops", chain, length[chain]);
            end else if (delay == 0) begin
                $display("FAIL  chain %2d  %4d flip-flops expected, scan-out follows no delay of the scan-in",
                         chain, length[chain]);
                failed++;
            end else begin
                $display("FAIL  chain %2d  %4d flip-flops expected, %0d measured", chain, length[chain], delay);
                failed++;
            end
        end
        if (failed > 0) begin
            $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
        end
        $display("scan shift: all %0d chains passed", CHAINS);
    endtask

endmodule
