// ============================================================================
// zydeco_tb.sv  Self-checking testbench of the pattern sequencer chip
// ============================================================================

module zydeco_tb;

    import psq_model_pkg::*;

    // ------------------------------------------------------------------------
    // Host status codes and registers
    // ------------------------------------------------------------------------
    localparam bit [3:0] STATUS_OK       = 4'h0;
    localparam bit [3:0] STATUS_ERROR    = 4'h1;
    localparam bit [3:0] STATUS_REFUSED  = 4'h2;
    localparam bit [3:0] STATUS_BUSY     = 4'h3;
    localparam bit [3:0] STATUS_IN_RESET = 4'h4;

    localparam bit [7:0] REG_ID           = 8'h00;
    localparam bit [7:0] REG_CONTROL      = 8'h01;
    localparam bit [7:0] REG_STATUS       = 8'h02;
    localparam bit [7:0] REG_ERROR_CODE   = 8'h03;
    localparam bit [7:0] REG_START_ADDR   = 8'h04;
    localparam bit [7:0] REG_BANK_OWNER   = 8'h05;
    localparam bit [7:0] REG_TIMEOUT      = 8'h06;
    localparam bit [7:0] REG_FAIL_CTRL    = 8'h07;
    localparam bit [7:0] REG_ROUND_TRIP   = 8'h08;
    localparam bit [7:0] REG_LOG_COUNT    = 8'h09;
    localparam bit [7:0] REG_LAST_ADDR    = 8'h0A;
    localparam bit [7:0] REG_VECTOR_COUNT = 8'h0B;
    localparam bit [7:0] REG_MATCH_COUNT  = 8'h0C;
    localparam bit [7:0] REG_BIST_STATUS  = 8'h0D;
    localparam bit [7:0] REG_CONFIG       = 8'h0E;
    localparam bit [7:0] REG_REVISION     = 8'h0F;
    localparam bit [7:0] REG_FAIL_COUNT   = 8'h10;

    localparam bit [31:0] CONTROL_START     = 32'h1;
    localparam bit [31:0] CONTROL_STOP      = 32'h2;
    localparam bit [31:0] CONTROL_CLEAR     = 32'h4;
    localparam bit [31:0] CONTROL_CALIBRATE = 32'h8;

    localparam int STATUS_RUNNING       = 0;
    localparam int STATUS_WINDOW_BUSY   = 1;
    localparam int STATUS_ERROR_BIT     = 2;
    localparam int STATUS_CAL_DONE      = 3;
    localparam int STATUS_BIST_BUSY     = 4;
    localparam int STATUS_BIST_DONE     = 5;
    localparam int STATUS_BIST_FAIL     = 6;
    localparam int STATUS_LOG_FULL      = 7;
    localparam int STATUS_LOG_WRAPPED   = 8;
    localparam int STATUS_FAIL_SEEN     = 9;
    localparam int STATUS_MATCH_TIMEOUT = 10;

    localparam bit [31:0] CHIP_ID = 32'h5A505351;

    localparam bit [31:0] FAIL_CTRL_WRAP      = 32'h1;
    localparam bit [31:0] FAIL_CTRL_LOG_MATCH = 32'h2;
    localparam bit [31:0] FAIL_CTRL_FREEZE    = 32'h4;
    localparam bit [31:0] FAIL_CTRL_HALT      = 32'h8;

    // packet kinds
    localparam int PACKET_WRITE = 0;
    localparam int PACKET_READ  = 1;
    localparam int PACKET_LOAD  = 2;
    localparam int PACKET_LOG   = 3;
    localparam int PACKET_BIST  = 4;
    localparam int PACKET_OTHER = 5;

    // device pin levels
    localparam bit [1:0] LEVEL_LOW  = 2'd0;
    localparam bit [1:0] LEVEL_HIGH = 2'd1;
    localparam bit [1:0] LEVEL_OFF  = 2'd2;

    localparam longint NEVER        = 64'sh3FFF_FFFF_FFFF_FFFF;
    localparam int     RESULT_DEPTH = 4096;
    localparam int     ISSUE_DEPTH  = 65536;

    // A calibration ends within 4,095 cycles of quiet wait and 255 of marker
    // round trip, with a margin for the host port.
    localparam int QUIET_RESULTS    = 1023;
    localparam int CAL_LIMIT_CYCLES = 4095 + 255 + 300;

    // With a quiet return path and no BIST the marker leaves 1,026 cycles
    // after the request, which the bench marks up to 20 cycles early: at the
    // CALIBRATE write's last nibble, or at the rst_n release before the
    // return FIFO starts.
    localparam int MARKER_CYCLES = 1026;
    localparam int REQUEST_SLACK = 20;

    // short names of channel codes
    localparam bit [2:0] D0 = CODE_DRIVE_0;
    localparam bit [2:0] D1 = CODE_DRIVE_1;
    localparam bit [2:0] EL = CODE_EXPECT_LOW;
    localparam bit [2:0] EH = CODE_EXPECT_HIGH;
    localparam bit [2:0] EZ = CODE_EXPECT_OFF;
    localparam bit [2:0] MK = CODE_MASK;

    // ------------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------------
    logic        vclk          = 1'b0;
    logic        rst_n         = 1'b1;
    logic        host_rst_n    = 1'b1;
    logic        ret_clk       = 1'b0;
    logic [11:0] ret_in        = '0;
    logic        host_clk      = 1'b0;
    logic [3:0]  host_rx_data  = '0;
    logic        host_rx_valid = 1'b0;
    logic        test_mode     = 1'b0;
    logic [39:0] vec_out;
    logic        vec_clk_out;
    logic        stat_run;
    logic        stat_fail;
    logic        stat_err;
    logic [3:0]  host_tx_data;
    logic        host_tx_valid;

    // The bench class drives rst_n, host_rst_n and the receive pins, and
    // edge-triggered copies carry them to the pads. Verilator evaluates logic
    // fed only by a variable that class code writes just once, at settle, so a
    // gate between a pad and its flip-flops would never see a change.
    logic       pad_rst_n         = 1'b1;
    logic       pad_host_rst_n    = 1'b1;
    logic       pad_host_rx_valid = 1'b0;
    logic [3:0] pad_host_rx_data  = '0;

    always @(posedge rst_n or negedge rst_n) begin
        pad_rst_n = rst_n;
    end

    always @(posedge host_rst_n or negedge host_rst_n) begin
        pad_host_rst_n = host_rst_n;
    end

    always @(posedge host_rx_valid or negedge host_rx_valid) begin
        pad_host_rx_valid = host_rx_valid;
    end

    for (genvar i = 0; i < 4; i++) begin : g_rx_data
        always @(posedge host_rx_data[i] or negedge host_rx_data[i]) begin
            pad_host_rx_data[i] = host_rx_data[i];
        end
    end

    zydeco_psq dut (
        .vclk          (vclk),
        .rst_n         (pad_rst_n),
        .host_rst_n    (pad_host_rst_n),
        .vec_out       (vec_out),
        .vec_clk_out   (vec_clk_out),
        .stat_run      (stat_run),
        .stat_fail     (stat_fail),
        .stat_err      (stat_err),
        .ret_in        (ret_in),
        .ret_clk       (ret_clk),
        .host_clk      (host_clk),
        .host_rx_data  (pad_host_rx_data),
        .host_rx_valid (pad_host_rx_valid),
        .host_tx_data  (host_tx_data),
        .host_tx_valid (host_tx_valid),
        .test_mode     (test_mode)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int    failures      = 0;
    int    checks        = 0;
    int    monitor_fails = 0;
    string test_name     = "";

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real    period_ns = 11.111;
    longint period_ps = 11111;
    longint high_ps   = 5555;
    longint low_ps    = 5556;
    longint edge0_ps  = 5556;
    longint vcycle    = -1;
    longint hcycle    = 0;

    // return clock: phase of ret_clk edge k after vclk edge k (0 to one
    // period), and the board's round trip P in cycles
    longint ret_phase_ps     = 2000;
    int     board_round_trip = 10;
    bit     ret_running      = 1'b1;
    int     ret_extra_pulses = 0;
    longint gap_cycle        = 0;
    int     gap_issued       = 0;
    int     ret_noise_period = 0;
    longint ret_stray_cycle  = -1;

    initial begin : vector_clock
        real value;
        if ($value$plusargs("period_ns=%f", value)) begin
            period_ns = value;
        end
        period_ps = longint'(period_ns * 1000.0);
        high_ps   = period_ps / 2;
        low_ps    = period_ps - high_ps;
        edge0_ps  = low_ps;
        forever begin
            #(real'(low_ps) / 1000.0);
            vcycle = vcycle + 1;
            vclk   = 1'b1;
            #(real'(high_ps) / 1000.0);
            vclk   = 1'b0;
        end
    end

    // Each ret_clk edge k comes at vclk edge k plus the phase. ret_in changes
    // on the falling edge before the edge that captures it.
    initial begin : return_clock
        longint now;
        longint index;
        longint rise;
        #0.5;
        forever begin
            now   = run.time_ps();
            index = (now - edge0_ps - ret_phase_ps) / period_ps;
            rise  = edge0_ps + index * period_ps + ret_phase_ps;
            while (rise <= now) begin
                index++;
                rise = rise + period_ps;
            end
            #(real'(rise - now) / 1000.0);
            if (ret_running) begin
                ret_clk = 1'b1;
            end
            #(real'(high_ps) / 1000.0);
            ret_clk = 1'b0;
            ret_in  = (run == null) ? '0 : run.return_bits(index + 1 - board_round_trip);
            // a spurious short pulse in the low half, one per cycle while asked
            if (ret_extra_pulses > 0) begin
                #(real'(period_ps) / 8000.0);
                ret_clk = 1'b1;
                #(real'(period_ps) / 4000.0);
                ret_clk = 1'b0;
                ret_extra_pulses--;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset pulse widths
    // ------------------------------------------------------------------------
    // Every pulse that the bench drives must stay low for at least 100 ns.
    localparam longint RESET_MIN_PS = 100000;
    longint rst_fall_ps          = 0;
    longint host_rst_fall_ps     = 0;
    longint rst_shortest_ps      = 0;
    longint host_rst_shortest_ps = 0;
    int     rst_pulses           = 0;
    int     host_rst_pulses      = 0;

    function automatic longint reset_width(string name, longint fall_ps, int pulses, longint shortest_ps);
        longint width_ps;
        width_ps = longint'($realtime * 1000.0) - fall_ps;
        if (width_ps < RESET_MIN_PS) begin
            run.monitor_fail(vcycle, $sformatf("%s low for %0d ps, below the minimum of 100 ns", name, width_ps));
        end
        return ((pulses == 0) || (width_ps < shortest_ps)) ? width_ps : shortest_ps;
    endfunction

    always @(negedge rst_n) begin
        rst_fall_ps = longint'($realtime * 1000.0);
    end

    // The request that follows a release comes once the return FIFO has
    // started, so the release is the earliest cycle of that request.
    always @(posedge rst_n) begin
        rst_shortest_ps   = reset_width("rst_n", rst_fall_ps, rst_pulses, rst_shortest_ps);
        cal_request_cycle = vcycle;
        rst_pulses++;
    end

    always @(negedge host_rst_n) begin
        host_rst_fall_ps = longint'($realtime * 1000.0);
    end

    always @(posedge host_rst_n) begin
        host_rst_shortest_ps = reset_width("host_rst_n", host_rst_fall_ps, host_rst_pulses, host_rst_shortest_ps);
        host_rst_pulses++;
    end

    initial begin : host_clock
        #3.3;
        forever begin
            #10.0;
            hcycle   = hcycle + 1;
            host_clk = 1'b1;
            #10.0;
            host_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test behind the pin electronics
    // ------------------------------------------------------------------------
    // Each channel has a static level. The ready channel switches to its ready
    // level a set number of cycles after a trigger vector drives 1 on the
    // trigger channel; a drive 0 there clears it.
    bit [1:0] device_level [12];
    int       ready_channel   = 11;
    bit [1:0] ready_level     = LEVEL_HIGH;
    int       trigger_channel = 10;
    int       ready_delays [$];
    int       ready_delay_next = 0;
    longint   ready_from       = NEVER;
    bit       board_dead       = 1'b0;

    bit [11:0] result_bits  [RESULT_DEPTH];
    longint    result_cycle [RESULT_DEPTH];

    // ------------------------------------------------------------------------
    // Scoreboard state
    // ------------------------------------------------------------------------
    psq_model model;

    bit     bus_check_on       = 1'b0;
    bit     host_monitor_on    = 1'b0;
    bit     dump_mode          = 1'b0;
    bit [39:0] dump_vectors [$];
    bit     cal_expected       = 1'b0;
    int     markers_seen       = 0;
    longint marker_cycle       = 0;
    longint cal_request_cycle  = 0;
    bit     pattern_broken     = 1'b0;
    bit     cut_allowed        = 1'b0;
    bit     first_issue_seen   = 1'b0;
    longint first_issue_cycle  = 0;
    longint last_issue_cycle   = 0;
    longint start_deadline     = 0;
    bit     start_pending      = 1'b0;
    longint issue_cycle [ISSUE_DEPTH];
    longint window_recent [$];
    int     window_entries     = 40;
    int     larger_latency     = 7;
    int     round_trip         = 17;
    int     return_latency     = 7;
    bit     throttled          = 1'b0;
    bit     latency_reported   = 1'b0;
    int     latency_min        = 1000;
    int     latency_max        = -1;
    int     branches_taken     = 0;
    bit     print_decisions    = 1'b0;
    longint first_fail_cycle   = NEVER;
    bit     error_possible     = 1'b0;
    longint status_hold_until  = 0;
    bit     bist_active        = 1'b0;
    longint last_clock_out     = 0;
    bit     log_frozen         = 1'b0;
    longint log_origin         = 0;
    bit     log_origin_valid   = 1'b0;
    longint decision_cycle [$];
    int     decided_kind [$];
    int     decided_addr [$];
    int     decided_passes [$];
    bit     model_fail_ctrl    = 1'b1;
    bit     align_packets      = 1'b0;
    longint packet_end_vcycle  = 0;
    longint last_active_cycle  = -1;
    bit [39:0] last_active_vector = '0;

    // model_fail_ctrl = 0 keeps LOG_MATCH and HALT_ON_FAIL out of the model
    // for writes during a pattern, whose compare cycle the model cannot place.

    // ------------------------------------------------------------------------
    // Output bus monitor
    // ------------------------------------------------------------------------
    always @(negedge vec_clk_out) begin
        if (run != null) begin
            run.sample_pins();
        end
    end

    // vec_clk_out must fall once in every vclk cycle
    always @(posedge vclk) begin
        if (bus_check_on && (vcycle > last_clock_out + 1)) begin
            run.monitor_fail(vcycle, "vec_clk_out did not toggle in the last vclk cycle");
            last_clock_out = vcycle;
        end
    end

    // ------------------------------------------------------------------------
    // Host port model
    // ------------------------------------------------------------------------
    bit [71:0] response_bits   = '0;
    int        response_length = 0;
    longint    response_start  = 0;
    int        done_length [$];
    bit [71:0] done_bits [$];
    longint    done_start [$];
    longint    packet_end = 0;
    bit [3:0]  packet [$];

    always @(negedge host_clk) begin
        if (!host_rst_n || !host_monitor_on) begin
            response_length = 0;
        end else if (host_tx_valid === 1'b1) begin
            if (response_length == 0) begin
                response_start = hcycle;
            end
            if (response_length < 18) begin
                response_bits[4*response_length +: 4] = host_tx_data;
            end
            response_length++;
        end else if (response_length != 0) begin
            done_length.push_back(response_length);
            done_bits.push_back(response_bits);
            done_start.push_back(response_start);
            response_length = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Programs
    // ------------------------------------------------------------------------
    bit [63:0] image [8192];

    // Vector kinds in match blocks: F fails on channel 9 (never matches), R
    // expects the ready channel high (matches once ready), D drives only
    // (never matches). The trigger vector drives 1 on channel 10.
    localparam int KIND_F = 0;
    localparam int KIND_R = 1;
    localparam int KIND_D = 2;

    // programs of the halt test, all in bank 2
    localparam int STUCK_FAIL_START = 5100;
    localparam int STUCK_PASS_WORDS = 72;
    localparam int STUCK_FAIL_WORDS = 80;
    localparam int DECIDE_BLOCK     = 5600;
    localparam int LEVEL_PROGRAM    = 5700;
    localparam int LEVEL_PASSES     = 100;
    localparam int SWEEP_BLOCK      = 6064;
    localparam int SWEEP_PREFIX     = 64;
    localparam int SWEEP_BLOCK_SIZE = 16;
    localparam int SWEEP_BLOCK_FAIL = 6;

    // ------------------------------------------------------------------------
    // Bench procedures
    // ------------------------------------------------------------------------
    // Kept in a class so that Verilator compiles each once instead of
    // inlining it at every call.
    class bench;

        // random program state
        int unsigned random_state;
        int          gen_address;
        int          sub_address;
        int          load_first [$];
        int          load_last [$];

        // halt test: STOP register edge after a write's last nibble
        longint      stop_latency;

        // --------------------------------------------------------------------
        // Checks
        // --------------------------------------------------------------------
        function automatic void check(bit ok, string what);
            checks++;
            if (ok) begin
                $display("CHECK ok   %s", what);
            end else begin
                failures++;
                $display("CHECK FAIL %s", what);
            end
        endfunction

        // failure of a routine step, printed only when it fails
        function automatic void expect_true(bit ok, string what);
            checks++;
            if (!ok) begin
                failures++;
                $display("CHECK FAIL %s", what);
            end
        endfunction

        // failures found by the monitors, with a cap on the printout
        function automatic void monitor_fail(longint cycle, string what);
            failures++;
            monitor_fails++;
            if (monitor_fails <= 40) begin
                $display("CHECK FAIL cycle %0d: %s", cycle, what);
            end else if (monitor_fails == 41) begin
                $display("CHECK FAIL further monitor failures not printed");
            end
        endfunction

        function automatic void note(string what);
            $display("NOTE %s", what);
        endfunction

        function automatic longint time_ps();
            return longint'($realtime * 1000.0);
        endfunction

        // --------------------------------------------------------------------
        // Device and pin electronics
        // --------------------------------------------------------------------
        function automatic bit [1:0] device_output(int channel, longint cycle);
            if ((channel == ready_channel) && (cycle >= ready_from)) begin
                return ready_level;
            end
            return device_level[channel];
        endfunction

        function automatic bit [11:0] pin_compare(bit [39:0] vector, longint cycle);
            bit [11:0] bits;
            bit [2:0]  code;
            bit [1:0]  level;
            bits = '0;
            if (board_dead) begin
                return bits;
            end
            for (int channel = 0; channel < 12; channel++) begin
                code  = vector[3*channel +: 3];
                level = device_output(channel, cycle);
                case (code)
                    CODE_EXPECT_LOW:  bits[channel] = (level != LEVEL_LOW);
                    CODE_EXPECT_HIGH: bits[channel] = (level != LEVEL_HIGH);
                    CODE_EXPECT_OFF:  bits[channel] = (level != LEVEL_OFF);
                    default:          bits[channel] = 1'b0;
                endcase
                // timing set 15 strobes outside the data eye
                if ((vector[39:36] == 4'hF) && is_compared(code)) begin
                    bits[channel] = 1'b1;
                end
            end
            return bits;
        endfunction

        function automatic void device_trigger(bit [39:0] vector, longint cycle);
            bit [2:0] code;
            int       delay;
            code = vector[3*trigger_channel +: 3];
            if (code == CODE_DRIVE_1) begin
                delay = -1;
                if (ready_delays.size() != 0) begin
                    delay = ready_delays[ready_delay_next % ready_delays.size()];
                    ready_delay_next++;
                end
                ready_from = (delay < 0) ? NEVER : cycle + delay;
                end else if (code == CODE_DRIVE_0) begin
                ready_from = NEVER;
            end
        endfunction

        function automatic bit [11:0] return_bits(longint cycle);
            int index;
            if (cycle < 0) begin
                return '0;
            end
            // a faulty board returns a stray fail bit every ret_noise_period
            // cycles, or once for the vector of ret_stray_cycle
            if (((ret_noise_period > 0) && ((cycle % ret_noise_period) == 0)) || (cycle == ret_stray_cycle)) begin
                return 12'h801;
            end
            index = int'(cycle % RESULT_DEPTH);
            if (result_cycle[index] != cycle) begin
                return '0;
            end
            return result_bits[index];
        endfunction

        function automatic void clear_results();
            for (int index = 0; index < RESULT_DEPTH; index++) begin
                result_cycle[index] = -1;
                result_bits[index]  = '0;
            end
        endfunction

        function automatic void device_defaults();
            for (int channel = 0; channel < 12; channel++) begin
                device_level[channel] = LEVEL_LOW;
            end
            ready_channel    = 11;
            ready_level      = LEVEL_HIGH;
            trigger_channel  = 10;
            ready_delays.delete();
            ready_delay_next = 0;
            ready_from       = NEVER;
            board_dead       = 1'b0;
        endfunction

        // --------------------------------------------------------------------
        // Output bus monitor
        // --------------------------------------------------------------------
        function automatic longint cycle_of(int seq);
            return issue_cycle[seq % ISSUE_DEPTH];
        endfunction

        function automatic void sample_pins();
            longint    cycle;
            bit [39:0] vector;
            bit [11:0] bits;
            cycle          = vcycle;
            vector         = vec_out;
            last_clock_out = cycle;
            bits = pin_compare(vector, cycle);
            result_bits[cycle % RESULT_DEPTH]  = bits;
            result_cycle[cycle % RESULT_DEPTH] = cycle;
            device_trigger(vector, cycle);
            if (!bus_check_on) begin
                return;
            end
            check_status_pins(cycle, vector);
            if (!rst_n) begin
                if (vector != IDLE_VECTOR) begin
                    monitor_fail(cycle, $sformatf("vec_out %h during rst_n, expected the idle vector", vector));
                end
                return;
            end
            // last vector other than idle
            if (vector != IDLE_VECTOR) begin
                last_active_cycle  = cycle;
                last_active_vector = vector;
            end
            if (vector == MARKER_VECTOR) begin
                marker_seen(cycle);
            end else if (dump_mode) begin
                if (vector != IDLE_VECTOR) begin
                    dump_vectors.push_back(vector);
                end
            end else if (vector == IDLE_VECTOR) begin
                idle_seen(cycle);
            end else begin
                vector_seen(cycle, vector, bits);
            end
            latency_watch(cycle);
        endfunction

        function automatic void marker_seen(longint cycle);
            if (!cal_expected) begin
                monitor_fail(cycle, "calibration marker on vec_out outside calibration");
            end
            markers_seen++;
            marker_cycle = cycle;
        endfunction

        function automatic void vector_seen(longint cycle, bit [39:0] vector, bit [11:0] bits);
            issue_t   issue;
            observe_t outcome;
            bit       allowed;
            decide_t  decision;
            int       latency;

            if (pattern_broken) begin
                return;
            end
            allowed = model.branch_pending && (cycle >= cycle_of(model.branch_seq) + round_trip + 1);
            outcome = model.observe(vector, allowed, issue, cycle);
            if ($test$plusargs("trace")) begin
            $display("TRACE %0d %h tag %0d expected %0d %s pending %b", cycle, vector, tag_address(vector), issue.addr,
                     opcode_name(issue.word[63:60]), model.branch_pending);
        end
        if (outcome == OBSERVE_MISMATCH) begin
                monitor_fail(cycle, $sformatf("vec_out %h, expected %h (address %0d, %s)", vector,
                                              issue.word[39:0], issue.addr, opcode_name(issue.word[63:60])));
                pattern_broken = 1'b1;
                model.end_pattern(ERR_NONE, 1'b1);
                return;
            end
            if (outcome == OBSERVE_UNEXPECTED) begin
                monitor_fail(cycle, $sformatf("vec_out %h where the idle vector was expected", vector));
                pattern_broken = 1'b1;
                return;
            end

            // branch latency from the deciding result's R0 edge
            if (outcome == OBSERVE_TARGET) begin
                latency = int'(cycle - (cycle_of(model.branch_seq) + round_trip));
                branches_taken++;
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
                if (!throttled && (latency > 8)) begin
                    monitor_fail(cycle, $sformatf("branch target %0d reached the pins %0d cycles after R0", issue.addr, latency));
                end
                if (print_decisions) begin
                    $display("  %s at address %0d after %0d unmatched passes, target %0d at R0+%0d",
                             (model.branch_kind == DECIDE_MATCH) ? "match" : "timeout", model.branch_addr,
                             model.decided_unmatched, issue.addr, latency);
                end
                latency_reported = 1'b0;
                decided_kind.push_back(int'(model.branch_kind));
                decided_addr.push_back(int'(model.branch_addr));
                decided_passes.push_back(model.decided_unmatched);
            end

            issue_cycle[issue.seq % ISSUE_DEPTH] = cycle;
            if (!first_issue_seen) begin
                first_issue_seen  = 1'b1;
                first_issue_cycle = cycle;
                start_pending     = 1'b0;
            end
            last_issue_cycle = cycle;

            // window occupancy: entries leave D - 7 cycles after their O edge
            while ((window_recent.size() != 0) && (window_recent[0] <= cycle - (round_trip - 7))) begin
                void'(window_recent.pop_front());
            end
            window_recent.push_back(cycle);
            if (window_recent.size() > window_entries) begin
                monitor_fail(cycle, $sformatf("%0d vectors issued within D - 7 = %0d cycles, more than WINDOW_ENTRIES",
                                              window_recent.size(), round_trip - 7));
            end

            decision = model.result(issue, bits, cycle);
            if (model.error_ahead(3) != ERR_NONE) begin
                error_possible = 1'b1;
            end
            if (decision != DECIDE_NONE) begin
                decision_cycle.push_back(cycle);
            end
            if ((first_fail_cycle == NEVER) && model.fail_seen) begin
                first_fail_cycle = cycle;
            end
        endfunction

        function automatic void idle_seen(longint cycle);
            issue_t   issue;
            bit [3:0] error;

            if (!model.started || model.finished || pattern_broken) begin
                return;
            end
            if (!first_issue_seen) begin
                if (cycle > start_deadline) begin
                    monitor_fail(cycle, "pattern did not start after START");
                    pattern_broken = 1'b1;
                end
                return;
            end
            if (model.branch_pending) begin
                if (!model.peek_target(issue, error) && (cycle > cycle_of(model.branch_seq) + round_trip)) begin
                    pattern_ended(error);
                    return;
                end
            end else if (!model.peek(issue, error)) begin
                pattern_ended(error);
                return;
            end
            if (cut_allowed) begin
                model.end_pattern(ERR_NONE, 1'b1);
                return;
            end
            if (throttled) begin
                return;
            end
            void'(model.peek(issue, error));
            monitor_fail(cycle, $sformatf("idle vector while running, expected address %0d", issue.addr));
            pattern_broken = 1'b1;
        endfunction

        function automatic void pattern_ended(bit [3:0] error);
            model.end_pattern(error, 1'b0);
            if (error != ERR_NONE) begin
                error_possible = 1'b1;
            end
        endfunction

        function automatic void latency_watch(longint cycle);
            if (!model.branch_pending || pattern_broken || throttled || latency_reported || model.halted) begin
                return;
            end
            if (cycle > cycle_of(model.branch_seq) + round_trip + 8) begin
                monitor_fail(cycle, $sformatf("no branch at the pins 8 cycles after R0 of the deciding vector at address %0d",
                                              model.branch_addr));
                latency_reported = 1'b1;
            end
        endfunction

        // stat_run, stat_fail and stat_err against the model, with margins for
        // the status pipeline
        function automatic void check_status_pins(longint cycle, bit [39:0] vector);
            bit running_window;
            bit quiet_window;
            if (!rst_n) begin
                if ({stat_run, stat_fail, stat_err} != 3'b000) begin
                    monitor_fail(cycle, "stat_* not 0 during rst_n");
                end
                return;
            end
            if (cycle < status_hold_until) begin
                return;
            end
            if (!error_possible && (stat_err !== 1'b0)) begin
                monitor_fail(cycle, "stat_err set with no error");
                error_possible = 1'b1;
            end
            if (!model.fail_seen && (stat_fail !== 1'b0)) begin
                monitor_fail(cycle, "stat_fail set before any fail");
                status_hold_until = NEVER;
            end
            if (model.fail_seen && (cycle >= first_fail_cycle + round_trip + 6) && (stat_fail !== 1'b1)) begin
                monitor_fail(cycle, "stat_fail clear after a fail returned");
                status_hold_until = NEVER;
            end
            if (!model.started || pattern_broken || bist_active || cal_expected || !first_issue_seen) begin
                return;
            end
            running_window = !model.finished && (cycle >= first_issue_cycle + 2);
            if (model.finished) begin
                running_window = (cycle >= last_issue_cycle + 3) && (cycle <= last_issue_cycle + round_trip - 3);
            end
            quiet_window = model.finished && !start_pending && (cycle >= last_issue_cycle + round_trip + 8);
            if (running_window && (stat_run !== 1'b1)) begin
                monitor_fail(cycle, "stat_run clear while running or results pending");
                status_hold_until = NEVER;
            end
            if (quiet_window && (stat_run !== 1'b0)) begin
                monitor_fail(cycle, "stat_run set after the last result returned");
                status_hold_until = NEVER;
            end
        endfunction

        // --------------------------------------------------------------------
        // Host port
        // --------------------------------------------------------------------
        function automatic bit [31:0] response_word(bit [71:0] bits);
            bit [31:0] value;
            value = '0;
            for (int index = 1; index <= 8; index++) begin
                value = {value[27:0], bits[4*index +: 4]};
            end
            return value;
        endfunction

        function automatic void flush_responses();
            done_length.delete();
            done_bits.delete();
            done_start.delete();
        endfunction

        function automatic void packet_nibbles(bit [63:0] value, int count);
            for (int index = count - 1; index >= 0; index--) begin
                packet.push_back(value[4*index +: 4]);
            end
        endfunction

        // The host_clk edge that samples the first nibble is placed 4.445 to
        // 6.667 ns after a vclk edge. Every later host_clk edge of the packet
        // then keeps one side of the vclk edges, so the packet crosses into
        // vclk with the same latency each time.
        task automatic host_align();
            longint phase;
            do begin
                @(posedge host_clk);
                phase = (time_ps() + 20000 - edge0_ps) % period_ps;
            end while ((phase < 4445) || (phase >= 6667));
        endtask

        // Nibbles go out on falling edges and are sampled on the next rising
        // edge. stop_after cuts the packet after that many nibbles.
        // packet_end_vcycle is the first vclk edge after the last nibble.
        task automatic host_send(input int stop_after = -1);
            int index;
            int last;
            if (align_packets) begin
                host_align();
            end
            index = 0;
            last  = ((stop_after >= 0) && (stop_after < packet.size())) ? stop_after : packet.size();
            while (index < last) begin
                @(negedge host_clk);
                if (!host_rst_n) begin
                    host_rx_valid = 1'b0;
                    host_rx_data  = '0;
                    last          = index;
                end else begin
                    host_rx_valid = 1'b1;
                    host_rx_data  = packet[index];
                    index++;
                    if (index == last) begin
                        @(posedge host_clk);
                        packet_end_vcycle = vcycle + 1;
                    end
                end
            end
            @(negedge host_clk);
            host_rx_valid = 1'b0;
            host_rx_data  = '0;
            packet_end    = hcycle;
        endtask

        task automatic host_wait(input int limit, output bit got, output bit [3:0] status, output bit [63:0] data,
                                 output int length, output longint start);
            bit [71:0] bits;
            int        waited;
            got    = 1'b0;
            status = '0;
            data   = '0;
            length = 0;
            start  = 0;
            waited = 0;
            while ((done_length.size() == 0) && (waited < limit)) begin
                @(negedge host_clk);
                waited++;
            end
            if (done_length.size() == 0) begin
                return;
            end
            got    = 1'b1;
            length = done_length.pop_front();
            bits   = done_bits.pop_front();
            start  = done_start.pop_front();
            status = bits[3:0];
            for (int index = 1; (index < length) && (index < 18); index++) begin
                data = {data[59:0], bits[4*index +: 4]};
            end
        endtask

        // One packet and its response, with the response's start and length
        // checked against the interface.
        task automatic host_transact(input int kind, input string what, output bit got, output bit [3:0] status,
                                     output bit [63:0] data, input int stop_after = -1, input bit early_ok = 1'b0);
            int     length;
            longint start;
            int     limit;
            int     wanted;
            if (done_length.size() != 0) begin
                expect_true(1'b0, $sformatf("%s: response with no packet before it", what));
                flush_responses();
            end
            host_send(stop_after);
            host_wait(300, got, status, data, length, start);
            if (!got) begin
                expect_true(1'b0, $sformatf("%s: no response", what));
                return;
            end
            limit = (kind == PACKET_LOG) ? 140 : 100;
            if (!early_ok) begin
                expect_true((start > packet_end - 1) && (start - packet_end <= limit),
                            $sformatf("%s: response started %0d host cycles after the last nibble", what, start - packet_end));
            end
            wanted = 1;
            if (status == STATUS_OK) begin
                if (kind == PACKET_READ) wanted = 9;
                if (kind == PACKET_LOG)  wanted = 17;
            end
            expect_true(length == wanted, $sformatf("%s: response of %0d nibbles with status %0d, expected %0d",
                                                    what, length, status, wanted));
        endtask

        function automatic string register_name(bit [7:0] address);
            case (address)
                REG_ID:           return "ID";
                REG_CONTROL:      return "CONTROL";
                REG_STATUS:       return "STATUS";
                REG_ERROR_CODE:   return "ERROR_CODE";
                REG_START_ADDR:   return "START_ADDR";
                REG_BANK_OWNER:   return "BANK_OWNER";
                REG_TIMEOUT:      return "TIMEOUT";
                REG_FAIL_CTRL:    return "FAIL_CTRL";
                REG_ROUND_TRIP:   return "ROUND_TRIP";
                REG_LOG_COUNT:    return "LOG_COUNT";
                REG_LAST_ADDR:    return "LAST_ADDR";
                REG_VECTOR_COUNT: return "VECTOR_COUNT";
                REG_MATCH_COUNT:  return "MATCH_COUNT";
                REG_BIST_STATUS:  return "BIST_STATUS";
                REG_CONFIG:       return "CONFIG";
                REG_REVISION:     return "REVISION";
                default: begin
                    if ((address >= REG_FAIL_COUNT) && (address < REG_FAIL_COUNT + 12)) begin
                        return $sformatf("FAIL_COUNT_%0d", address - REG_FAIL_COUNT);
                    end
                    return $sformatf("register %02h", address);
                end
            endcase
        endfunction

        task automatic reg_write(input bit [7:0] address, input bit [31:0] value, input bit [3:0] wanted = STATUS_OK);
            bit        got;
            bit [3:0]  status;
            bit [63:0] data;
            packet.delete();
            packet.push_back(4'h1);
            packet_nibbles(64'(address), 2);
            packet_nibbles(64'(value), 8);
            host_transact(PACKET_WRITE, $sformatf("WRITE_REG %s", register_name(address)), got, status, data);
            expect_true(got && (status == wanted), $sformatf("WRITE_REG %s = %h: status %0d, expected %0d",
                                                             register_name(address), value, status, wanted));
            if (got && (status == STATUS_OK)) begin
                case (address)
                    REG_BANK_OWNER: model.bank_owner = value[3:0];
                    REG_TIMEOUT:    model.timeout    = int'(value[15:0]);
                    REG_FAIL_CTRL: begin
                        model.log_wrap  = value[0];
                        log_frozen      = value[2];
                        if (model_fail_ctrl) begin
                            model.log_match    = value[1];
                            model.halt_on_fail = value[3];
                        end
                    end
                    default: ;
                endcase
            end
        endtask

        task automatic reg_read_status(input bit [7:0] address, output bit got, output bit [3:0] status,
                                       output bit [31:0] value);
            bit [63:0] data;
            packet.delete();
            packet.push_back(4'h2);
            packet_nibbles(64'(address), 2);
            host_transact(PACKET_READ, $sformatf("READ_REG %s", register_name(address)), got, status, data);
            value = data[31:0];
        endtask

        task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
            bit       got;
            bit [3:0] status;
            reg_read_status(address, got, status, value);
            expect_true(got && (status == STATUS_OK), $sformatf("READ_REG %s: status %0d", register_name(address), status));
        endtask

        task automatic reg_check(input bit [7:0] address, input bit [31:0] wanted, input bit [31:0] mask, input string what);
            bit [31:0] value;
            reg_read(address, value);
            check((value & mask) == (wanted & mask), $sformatf("%s: %s = %h, expected %h (mask %h)", what,
                                                               register_name(address), value & mask, wanted & mask, mask));
        endtask

        task automatic control(input bit [31:0] value, input bit [3:0] wanted = STATUS_OK);
            reg_write(REG_CONTROL, value, wanted);
        endtask

        task automatic read_log(input int index, output bit got, output bit [3:0] status, output bit [63:0] record);
            packet.delete();
            packet.push_back(4'h4);
            packet_nibbles(64'(index), 3);
            host_transact(PACKET_LOG, $sformatf("READ_LOG %0d", index), got, status, record);
        endtask

        task automatic bist_request(output bit [3:0] status);
            bit        got;
            bit [63:0] data;
            packet.delete();
            packet.push_back(4'h5);
            host_transact(PACKET_BIST, "BIST", got, status, data);
            if (!got) begin
                status = 4'hF;
            end
        endtask

        // --------------------------------------------------------------------
        // Programs
        // --------------------------------------------------------------------
        function automatic bit [3:0] timing_set_of(int address);
            return 4'(1 + (address % 14));
        endfunction

        // Channels 0 to 6 carry the address and channel 7 a variant, as drive
        // and mask codes, so every word is told apart on the pins; channels 8 to
        // 11 carry the test's own codes.
        function automatic int tag_address(bit [39:0] vector);
            bit [15:0] tag;
            bit [2:0]  code;
            for (int channel = 0; channel < 8; channel++) begin
                code = vector[3*channel +: 3];
                tag[2*channel +: 2] = (code == CODE_DRIVE_0) ? 2'd0 : (code == CODE_DRIVE_1) ? 2'd1 :
                                      (code == CODE_DRIVE_OFF) ? 2'd2 : 2'd3;
            end
            return int'(tag[12:0]);
        endfunction

        function automatic bit [35:0] tagged_codes(int address, bit [1:0] variant, bit [2:0] code8, bit [2:0] code9,
                                                   bit [2:0] code10, bit [2:0] code11);
            bit [35:0] codes;
            bit [2:0]  map [4];
            bit [15:0] tag;
            map[0] = CODE_DRIVE_0;
            map[1] = CODE_DRIVE_1;
            map[2] = CODE_DRIVE_OFF;
            map[3] = CODE_MASK;
            tag = {variant, 1'b0, 13'(address)};
            for (int channel = 0; channel < 8; channel++) begin
                codes[3*channel +: 3] = map[tag[2*channel +: 2]];
            end
            codes[26:24] = code8;
            codes[29:27] = code9;
            codes[32:30] = code10;
            codes[35:33] = code11;
            return codes;
        endfunction

        function automatic void put(int address, bit [3:0] opcode, int operand = 0, bit [2:0] code8 = MK,
                                    bit [2:0] code9 = MK, bit [2:0] code10 = MK, bit [2:0] code11 = MK,
                                    bit [1:0] variant = 2'd0);
            image[address % 8192] = make_word(opcode, 20'(operand), timing_set_of(address),
                                              tagged_codes(address, variant, code8, code9, code10, code11));
        endfunction

        function automatic void put_raw(int address, bit [3:0] opcode, int operand, bit [3:0] timing_set, bit [35:0] codes);
            image[address % 8192] = make_word(opcode, 20'(operand), timing_set, codes);
        endfunction

        function automatic bit [35:0] all_codes(bit [2:0] code);
            bit [35:0] codes;
            for (int channel = 0; channel < 12; channel++) begin
                codes[3*channel +: 3] = code;
            end
            return codes;
        endfunction

        // LOAD in packets of at most 256 words. The model takes the words of
        // banks that the host owns, as the chip must.
        task automatic load(input int address, input int count, input bit [3:0] wanted = STATUS_OK);
            int        done;
            int        chunk;
            int        word_address;
            bit        got;
            bit [3:0]  status;
            bit [63:0] data;
            done = 0;
            while (done < count) begin
                chunk = ((count - done) > 256) ? 256 : (count - done);
                packet.delete();
                packet.push_back(4'h3);
                packet_nibbles(64'((address + done) % 8192), 4);
                packet_nibbles(64'(chunk - 1), 2);
                for (int index = 0; index < chunk; index++) begin
                    word_address = (address + done + index) % 8192;
                    packet_nibbles(image[word_address], 16);
                    if (model.bank_owner[word_address / 2048]) begin
                        model.mem[word_address] = image[word_address];
                    end
                end
                host_transact(PACKET_LOAD, $sformatf("LOAD %0d+%0d", (address + done) % 8192, chunk), got, status, data);
                expect_true(got && (status == wanted), $sformatf("LOAD %0d words at %0d: status %0d, expected %0d",
                                                                 chunk, (address + done) % 8192, status, wanted));
                done += chunk;
            end
        endtask

        task automatic own_banks(input bit [3:0] host_owned);
            reg_write(REG_BANK_OWNER, 32'(host_owned));
        endtask

        // --------------------------------------------------------------------
        // Cycles
        // --------------------------------------------------------------------
        task automatic wait_cycles(input int count);
            repeat (count) @(posedge vclk);
        endtask

        task automatic wait_host_cycles(input int count);
            repeat (count) @(posedge host_clk);
        endtask

        // --------------------------------------------------------------------
        // Reset and calibration
        // --------------------------------------------------------------------
        task automatic pulse_rst_n(input real low_ns);
            rst_n = 1'b0;
            model.reset();
            pattern_broken   = 1'b0;
            error_possible   = 1'b0;
            first_fail_cycle = NEVER;
            start_pending    = 1'b0;
            log_frozen       = 1'b0;
            #(low_ns);
            markers_seen = 0;
            cal_expected = 1'b1;
            rst_n        = 1'b1;
        endtask

        // rst_n low for low_ns, released release_ns after a vclk rising edge
        task automatic apply_rst_n(input real low_ns, input real release_ns = 2.9);
            longint low_ps;
            longint lead_ps;
            low_ps  = longint'(low_ns * 1000.0);
            lead_ps = period_ps + longint'(release_ns * 1000.0) - (low_ps % period_ps);
            @(posedge vclk);
            #(real'(lead_ps) / 1000.0);
            pulse_rst_n(low_ns);
        endtask

        // Poll STATUS until CAL_DONE, then read D back.
        task automatic wait_calibration(input string what);
            bit        got;
            bit [3:0]  status;
            bit [31:0] value;
            longint    deadline;

            // Locals read after the loop are set by calls, not constants. The
            // life analysis of Verilator 5 drops a loop-body assignment that
            // a method call follows, and folds the later read to the constant.
            deadline = vcycle + CAL_LIMIT_CYCLES;
            reg_read_status(REG_STATUS, got, status, value);
            while (!(got && (status == STATUS_OK) && value[STATUS_CAL_DONE]) && (vcycle < deadline)) begin
                expect_true(got && ((status == STATUS_OK) || (status == STATUS_IN_RESET)),
                            $sformatf("%s: STATUS poll answered %0d", what, status));
                reg_read_status(REG_STATUS, got, status, value);
            end
            check(got && (status == STATUS_OK) && value[STATUS_CAL_DONE], $sformatf("%s: calibration done", what));
            reg_read(REG_ROUND_TRIP, value);
            round_trip       = int'(value[7:0]);
            model.round_trip = round_trip;
            return_latency   = round_trip - board_round_trip;
            throttled        = (round_trip - 7) > window_entries;
            check((return_latency == 6) || (return_latency == 7),
                  $sformatf("%s: ROUND_TRIP D = %0d with P = %0d gives L = %0d", what, round_trip, board_round_trip,
                            return_latency));
            check(markers_seen == 1, $sformatf("%s: %0d calibration marker(s) on vec_out", what, markers_seen));
            check_marker_wait(what);
            cal_expected = 1'b0;
            markers_seen = 0;
        endtask

        // The marker waits for 1,023 results read since the request, one per
        // cycle, so it cannot leave sooner after the request.
        function automatic void check_marker_wait(string what);
            if (markers_seen != 0) begin
                check(marker_cycle - cal_request_cycle >= QUIET_RESULTS,
                      $sformatf("%s: marker left %0d cycles after the request (at least 1023)", what,
                                marker_cycle - cal_request_cycle));
            end
        endfunction

        // Poll STATUS until a calibration has ended, with CAL_DONE or an error
        task automatic wait_calibration_end(input string what, output bit [31:0] value);
            bit       got;
            bit [3:0] status;
            longint   deadline;

            deadline = vcycle + CAL_LIMIT_CYCLES;
            reg_read_status(REG_STATUS, got, status, value);
            while (!(got && (status == STATUS_OK) && (value[STATUS_CAL_DONE] || value[STATUS_ERROR_BIT])) &&
                   (vcycle < deadline)) begin
                expect_true(got && ((status == STATUS_OK) || (status == STATUS_IN_RESET)),
                            $sformatf("%s: STATUS poll answered %0d", what, status));
                reg_read_status(REG_STATUS, got, status, value);
            end
            expect_true(got && (status == STATUS_OK), $sformatf("%s: last STATUS poll answered %0d", what, status));
        endtask

        // A calibration that must fail leaves CAL_DONE clear, raises
        // CALIBRATION and keeps START refused.
        task automatic check_calibration_error(input string what);
            bit [31:0] value;
            wait_calibration_end(what, value);
            check(!value[STATUS_CAL_DONE] && value[STATUS_ERROR_BIT],
                  $sformatf("%s: calibration ended with STATUS %h (ERROR set, CAL_DONE clear)", what, value));
            reg_check(REG_ERROR_CODE, ERR_CALIBRATION, 32'hF, what);
            control(CONTROL_START, STATUS_REFUSED);
        endtask

        // CONTROL write whose answer the caller judges
        task automatic control_answer(input bit [31:0] value, output bit [3:0] status);
            bit        got;
            bit [63:0] data;
            packet.delete();
            packet.push_back(4'h1);
            packet_nibbles(64'(REG_CONTROL), 2);
            packet_nibbles(64'(value), 8);
            host_transact(PACKET_WRITE, "WRITE_REG CONTROL", got, status, data);
            if (!got) begin
                status = 4'hF;
            end
        endtask

        // CONTROL.CLEAR, with the status pin checks held across it
        task automatic clear_all();
            status_hold_until = NEVER;
            control(CONTROL_CLEAR);
            model.clear_counters();
            error_possible    = 1'b0;
            first_fail_cycle  = NEVER;
            status_hold_until = vcycle + 4;
        endtask

        task automatic set_round_trip(input int cycles, input string what);
            board_round_trip = cycles;
            clear_results();
            wait_cycles(4);
            markers_seen = 0;
            cal_expected = 1'b1;
            control(CONTROL_CALIBRATE);
            cal_request_cycle = packet_end_vcycle;
            wait_calibration(what);
        endtask

        task automatic power_on(input longint phase_ps, input int round_trip_cycles);
            bit [31:0] value;
            model = new();
            device_defaults();
            clear_results();
            ret_phase_ps     = phase_ps;
            board_round_trip = round_trip_cycles;
            #1.0;
            rst_n      = 1'b0;
            host_rst_n = 1'b0;
            wait_cycles(10);
            bus_check_on = 1'b1;
            @(negedge host_clk);
            #3.1;
            host_rst_n = 1'b1;
            wait_host_cycles(3);
            host_monitor_on = 1'b1;
            flush_responses();
            wait_cycles(4);
            #2.9;
            markers_seen = 0;
            cal_expected = 1'b1;
            rst_n        = 1'b1;
            wait_calibration("power-on");
            reg_read(REG_CONFIG, value);
            window_entries = int'(value[7:0]);
            larger_latency = int'(value[15:8]);
            check((window_entries >= 32) && (window_entries <= 48) && (larger_latency == 7),
                  $sformatf("CONFIG: WINDOW_ENTRIES %0d, larger L %0d", window_entries, larger_latency));
            throttled = (round_trip - 7) > window_entries;
            reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "power-on");
            reg_check(REG_REVISION, model.revision_expected(), 32'hFFFF_FFFF, "power-on");
        endtask

        // --------------------------------------------------------------------
        // Patterns
        // --------------------------------------------------------------------
        task automatic begin_pattern(input int address, input bit cut = 1'b0, input bit write_address = 1'b1);
            if (write_address) begin
                reg_write(REG_START_ADDR, 32'(address));
            end
            model.start(13'(address));
            decision_cycle.delete();
            decided_kind.delete();
            decided_addr.delete();
            decided_passes.delete();
            pattern_broken   = 1'b0;
            cut_allowed      = cut;
            first_issue_seen = 1'b0;
            start_pending    = 1'b1;
            start_deadline   = vcycle + 400;
            window_recent.delete();
            latency_min      = 1000;
            latency_max      = -1;
            branches_taken   = 0;
            latency_reported = 1'b0;
            first_fail_cycle = NEVER;
            log_origin_valid = 1'b0;
            status_hold_until = NEVER;
            error_possible    = 1'b0;
            control(CONTROL_START);
            status_hold_until = vcycle + 4;
        endtask

        task automatic wait_pattern_end(input string what, input int limit);
            int waited;
            waited = 0;
            while (!model.finished && !pattern_broken && (waited < limit)) begin
                @(posedge vclk);
                waited++;
            end
            check(model.finished && !pattern_broken, $sformatf("%s: pattern ran to its end (%0d vectors)", what, model.issued));
            // results still in flight
            wait_cycles(round_trip + 12);
        endtask

        task automatic run_pattern(input string what, input int address, input int limit);
            begin_pattern(address);
            wait_pattern_end(what, limit);
        endtask

        // Registers and pins after a pattern, against the model
        task automatic check_pattern(input string what, input bit all_channels = 1'b0);
            bit [31:0] status_mask;
            bit [31:0] status_wanted;
            int        fails;
            reg_check(REG_ERROR_CODE, 32'(model.final_error), 32'hF, what);
            reg_check(REG_VECTOR_COUNT, 32'(model.issued), 32'hFFFF_FFFF, what);
            if (model.issued != 0) begin
                reg_check(REG_LAST_ADDR, 32'(model.last_addr), 32'h1FFF, what);
            end
            if (!log_frozen) begin
                reg_check(REG_LOG_COUNT, 32'(model.log_count_expected()), 32'h3FF, what);
            end
            reg_check(REG_MATCH_COUNT, model.match_count_expected(), 32'hFFFF_FFFF, what);

            fails = model.fails.size();
            status_mask   = 32'h0000_060F;
            status_wanted = '0;
            status_wanted[STATUS_ERROR_BIT]     = (model.final_error != ERR_NONE);
            status_wanted[STATUS_CAL_DONE]      = 1'b1;
            status_wanted[STATUS_FAIL_SEEN]     = model.fail_seen;
            status_wanted[STATUS_MATCH_TIMEOUT] = model.match_timeout;
            if (!log_frozen) begin
                if (!model.log_wrap) begin
                    status_mask[STATUS_LOG_WRAPPED] = 1'b1;
                    if (fails != LOG_DEPTH) begin
                        status_mask[STATUS_LOG_FULL]   = 1'b1;
                        status_wanted[STATUS_LOG_FULL] = (fails > LOG_DEPTH);
                    end
                end else begin
                    status_mask[STATUS_LOG_FULL] = 1'b1;
                    if ((fails < LOG_DEPTH) || (fails > LOG_DEPTH + 1)) begin
                        status_mask[STATUS_LOG_WRAPPED]   = 1'b1;
                        status_wanted[STATUS_LOG_WRAPPED] = (fails > LOG_DEPTH);
                    end
                end
            end
            reg_check(REG_STATUS, status_wanted, status_mask, what);

            for (int channel = 0; channel < 12; channel++) begin
                if (all_channels || (model.fail_count[channel] != 0) || (channel == 0)) begin
                    reg_check(REG_FAIL_COUNT + 8'(channel), 32'(model.fail_count[channel]), 32'h00FF_FFFF, what);
                end
            end
            check((stat_run === 1'b0) && (stat_fail === model.fail_seen) && (stat_err === (model.final_error != ERR_NONE)),
                  $sformatf("%s: stat_run %b stat_fail %b stat_err %b", what, stat_run, stat_fail, stat_err));
        endtask

        // One fail-log record against the model's fail of that number
        task automatic check_record(input int index, input int number, input string what);
            bit           got;
            bit [3:0]     status;
            bit [63:0]    record;
            fail_record_t wanted;
            longint       origin;
            read_log(index, got, status, record);
            if (!got || (status != STATUS_OK) || (number >= model.fails.size())) begin
                check(1'b0, $sformatf("%s: READ_LOG %0d status %0d (fail %0d of %0d)", what, index, status, number,
                                      model.fails.size()));
                return;
            end
            wanted = model.fails[number];
            origin = cycle_of(wanted.seq) + round_trip - longint'(record[63:32]);
            if (!log_origin_valid) begin
                log_origin       = origin;
                log_origin_valid = 1'b1;
            end
            check((record[31:19] == wanted.addr) && (record[18:7] == wanted.fails) && (record[6] == wanted.flag) &&
                  (record[5:0] == 6'd0) && (origin == log_origin),
                  $sformatf("%s: record %0d = address %0d fails %03h flag %b cycle %0d, expected fail %0d: address %0d fails %03h flag %b cycle offset %0d",
                            what, index, record[31:19], record[18:7], record[6], record[63:32], number, wanted.addr,
                            wanted.fails, wanted.flag, log_origin - origin));
        endtask

        // The first vector must follow START within a few cycles: A, C, M, P, O
        task automatic check_log_origin(input string what);
            if (log_origin_valid) begin
                check((first_issue_cycle - log_origin >= 3) && (first_issue_cycle - log_origin <= 40),
                      $sformatf("%s: first vector %0d cycles after the cycle count's zero", what,
                                first_issue_cycle - log_origin));
            end
        endtask

        function automatic real issue_rate(int first_seq, int last_seq);
            longint cycles;
            cycles = cycle_of(last_seq) - cycle_of(first_seq);
            if (cycles <= 0) begin
                return 0.0;
            end
            return real'(last_seq - first_seq) / real'(cycles);
        endfunction

        // --------------------------------------------------------------------
        // Test: flow control, delay slots and errors
        // --------------------------------------------------------------------
        task automatic build_flow_program();
            put(0,  OP_NEXT);
            put(1,  OP_REPEAT, 3);
            put(2,  OP_JUMP, 16);
            put(3,  OP_CALL, 100);
            put(16, OP_CALL, 32);
            put(17, OP_RETURN);
            put(18, OP_LOOP, 3);
            put(19, OP_NEXT);
            put(20, OP_LOOP, 2);
            put(21, OP_REPEAT, 2);
            put(22, OP_ENDLOOP, 21);
            put(23, OP_NEXT);
            put(24, OP_ENDLOOP, 19);
            put(25, OP_NEXT);
            put(26, OP_LOOP, 0);
            put(27, OP_NEXT);
            put(28, OP_ENDLOOP, 27);
            put(29, OP_NEXT);
            put(30, OP_JUMP, 64);
            put(31, OP_JUMP, 200);
            put(32, OP_NEXT);
            put(33, OP_CALL, 48);
            put(34, OP_REPEAT, 2);
            put(35, OP_RETURN);
            put(36, OP_MATCH, 0);
            put(48, OP_NEXT);
            put(49, OP_RETURN);
            put(50, OP_ENDLOOP, 0);
            put(64, OP_REPEAT, 0);
            put(65, OP_CALL, 80);
            put(66, OP_NEXT);
            put(67, OP_LOOP, 300);
            put(68, OP_ENDLOOP, 68);
            put(69, OP_NEXT);
            put(70, OP_REPEAT, 260);
            put(71, OP_HALT);
            put(72, OP_NEXT);
            put(80, OP_RETURN);
            put(81, OP_NEXT);
        endtask

        task automatic error_case(input string what, input int address, input bit [3:0] code);
            run_pattern(what, address, 2000);
            check(model.final_error == code, $sformatf("%s: model ends with error %0d", what, model.final_error));
            check_pattern(what);
        endtask

        task automatic test_flow();
            bit [31:0] value;

            test_name = "flow";
            power_on(2000, 10);

            // main program, and a path across bank edges and the 8191 wrap
            build_flow_program();
            load(0, 82);
            put(2044, OP_NEXT);
            put(2045, OP_NEXT);
            put(2046, OP_NEXT);
            put(2047, OP_CALL, 6140);
            put(2048, OP_NEXT);
            put(2049, OP_JUMP, 8190);
            put(2050, OP_NEXT);
            put(6140, OP_RETURN);
            put(6141, OP_NEXT);
            put(8190, OP_NEXT);
            put(8191, OP_NEXT);
            load(2044, 7);
            load(6140, 2);
            load(8190, 2);
            own_banks(4'b0000);

            run_pattern("jumps, calls, loops, repeats", 0, 4000);
            check_pattern("jumps, calls, loops, repeats", 1'b1);
            check(model.last_addr == 71, "flow program ends at its HALT");
            run_pattern("bank edges and address wrap", 2044, 4000);
            check_pattern("bank edges and address wrap");

            // errors from programs
            put(200, OP_NEXT);
            put(201, OP_NEXT);
            put(202, 4'hB);
            put(203, OP_NEXT);
            put(210, OP_NEXT);
            put(211, 4'hF);
            put(212, OP_NEXT);
            put(220, OP_LOOP, 2);
            put(221, OP_LOOP, 2);
            put(222, OP_LOOP, 2);
            put(223, OP_NEXT);
            put(230, OP_NEXT);
            put(231, OP_ENDLOOP, 230);
            put(232, OP_NEXT);
            put(240, OP_CALL, 250);
            put(241, OP_NEXT);
            put(250, OP_CALL, 260);
            put(251, OP_NEXT);
            put(260, OP_CALL, 270);
            put(261, OP_NEXT);
            put(280, OP_NEXT);
            put(281, OP_RETURN);
            put(282, OP_NEXT);
            put(290, OP_NEXT);
            put(291, OP_MATCH, 290);
            put(292, OP_NEXT);
            put(300, OP_MSTART, 330);
            put(301, OP_NEXT, 0, D0);
            put(302, OP_JUMP, 300);
            put(303, OP_NEXT);
            put(310, OP_MSTART, 330);
            put(311, OP_MSTART, 330);
            put(312, OP_NEXT);
            put(320, OP_MSTART, 330);
            put(321, OP_NEXT);
            put(322, OP_HALT);
            put(323, OP_NEXT);
            put(340, OP_MSTART, 330);
            put(341, OP_LOOP, 2);
            put(342, OP_NEXT);
            own_banks(4'b1111);
            load(200, 143);
            own_banks(4'b0000);

            error_case("ILLEGAL_OPCODE 4'hB", 200, ERR_ILLEGAL_OPCODE);
            clear_all();
            reg_check(REG_ERROR_CODE, 0, 32'hF, "CLEAR");
            check(stat_err === 1'b0, "CLEAR clears stat_err");
            error_case("ILLEGAL_OPCODE 4'hF", 210, ERR_ILLEGAL_OPCODE);
            error_case("LOOP_OVERFLOW", 220, ERR_LOOP_OVERFLOW);
            error_case("LOOP_UNDERFLOW", 230, ERR_LOOP_UNDERFLOW);
            error_case("CALL_OVERFLOW", 240, ERR_CALL_OVERFLOW);
            error_case("CALL_UNDERFLOW", 280, ERR_CALL_UNDERFLOW);
            error_case("MATCH_ILLEGAL stray MATCH", 290, ERR_MATCH_ILLEGAL);
            error_case("MATCH_ILLEGAL JUMP in a block", 300, ERR_MATCH_ILLEGAL);
            error_case("MATCH_ILLEGAL second MSTART", 310, ERR_MATCH_ILLEGAL);
            error_case("MATCH_ILLEGAL HALT in a block", 320, ERR_MATCH_ILLEGAL);
            error_case("MATCH_ILLEGAL LOOP in a block", 340, ERR_MATCH_ILLEGAL);

            // STOP, START while running, CALIBRATE while running, START_ADDR
            // written while running
            put(400, OP_LOOP, 2000);
            put(401, OP_ENDLOOP, 401);
            put(402, OP_NEXT);
            put(403, OP_HALT);
            put(404, OP_NEXT);
            own_banks(4'b1111);
            load(400, 5);
            own_banks(4'b0000);
            begin_pattern(400, 1'b1);
            wait_cycles(150);
            control(CONTROL_START, STATUS_REFUSED);
            control(CONTROL_CALIBRATE, STATUS_REFUSED);
            reg_write(REG_START_ADDR, 32'd230);
            reg_read(REG_STATUS, value);
            check(value[STATUS_RUNNING] && value[STATUS_WINDOW_BUSY], $sformatf("STATUS while running: %h", value));
            check(!model.finished, "pattern still running after refused START and CALIBRATE");
            control(CONTROL_STOP);
            wait_pattern_end("STOP", 200);
            check(model.issued > 150, $sformatf("STOP ended the pattern after %0d vectors", model.issued));
            check_pattern("STOP");
            control(CONTROL_STOP);
            begin_pattern(230, 1'b0, 1'b0);
            wait_pattern_end("START_ADDR written while running applies at the next START", 400);
            check_pattern("START_ADDR written while running applies at the next START");
        endtask

        // --------------------------------------------------------------------
        // Test: match loops
        // --------------------------------------------------------------------
        function automatic void put_kind(int address, bit [3:0] opcode, int operand, int kind);
            case (kind)
                KIND_F:  put(address, opcode, operand, EH, EL, MK, MK);
                KIND_R:  put(address, opcode, operand, EH, MK, MK, EH);
                default: put(address, opcode, operand, D1, D0, MK, D1);
            endcase
        endfunction

        function automatic void put_trigger(int address, bit [3:0] opcode = OP_NEXT, int operand = 0);
            put(address, opcode, operand, EH, MK, D1, MK);
        endfunction

        // A block at start: MSTART, body, MATCH, slot, then M+2 for the timeout
        // path. Returns the next free address.
        function automatic int put_block(int start, int target, int kinds [$], int timeout_target);
            int address;
            int last;
            last = kinds.size() - 1;
            for (int index = 0; index <= last; index++) begin
                address = start + index;
                if (index == 0) begin
                    put_kind(address, OP_MSTART, target, kinds[index]);
                end else if (index == last - 1) begin
                    put_kind(address, OP_MATCH, start, kinds[index]);
                end else begin
                    put_kind(address, OP_NEXT, 0, kinds[index]);
                end
            end
            put(start + last + 1, OP_JUMP, timeout_target);
            put(start + last + 2, OP_NEXT);
            return start + last + 3;
        endfunction

        task automatic build_match_chain(input int base);
            int next;
            int kinds [$];
            // 1: first pass matches on the MSTART vector
            put_trigger(base);
            kinds = '{KIND_R, KIND_F, KIND_F, KIND_F};
            next = put_block(base + 1, base + 10, kinds, base + 10);
            // 2: a later pass matches
            put_trigger(base + 10);
            kinds = '{KIND_F, KIND_R, KIND_F, KIND_F};
            next = put_block(base + 11, base + 20, kinds, base + 20);
            // 3: timeout
            put_trigger(base + 20);
            kinds = '{KIND_F, KIND_R, KIND_F, KIND_F};
            next = put_block(base + 21, base + 30, kinds, base + 30);
            // 4: drive-only vectors with the device ready never match
            put_trigger(base + 30);
            kinds = '{KIND_D, KIND_D, KIND_D, KIND_D};
            next = put_block(base + 31, base + 40, kinds, base + 40);
            // 5: match on the slot vector of the pass that would time out
            put_trigger(base + 40);
            kinds = '{KIND_D, KIND_D, KIND_R};
            next = put_block(base + 41, base + 50, kinds, base + 50);
            // 6: REPEAT inside a block
            put_trigger(base + 50);
            kinds = '{KIND_F, KIND_R, KIND_F, KIND_F};
            next = put_block(base + 51, base + 60, kinds, base + 60);
            put_kind(base + 52, OP_REPEAT, 3, KIND_R);
            // 7: six-vector block, timeout
            put_trigger(base + 60);
            kinds = '{KIND_F, KIND_F, KIND_F, KIND_F, KIND_F, KIND_F};
            next = put_block(base + 61, base + 70, kinds, base + 70);
            // 8: five-vector block, match on the MATCH vector
            put_trigger(base + 70);
            kinds = '{KIND_F, KIND_F, KIND_F, KIND_R, KIND_F};
            next = put_block(base + 71, base + 80, kinds, base + 80);
            put(base + 80, OP_HALT);
            put(base + 81, OP_NEXT);
        endtask

        // ready delays per trigger of the chain, with TIMEOUT = 4; -1 is never
        function automatic void chain_delays();
            ready_delays.delete();
            ready_delays = '{0, 9, -1, 0, 11, 9, -1, 14};
            ready_delay_next = 0;
        endfunction

        task automatic test_match();
            bit [31:0] value;
            int        passes;
            int        decisions_before;

            test_name = "match";
            power_on(2000, 10);
            print_decisions = 1'b1;
            for (int channel = 0; channel < 12; channel++) begin
                device_level[channel] = LEVEL_LOW;
            end
            device_level[8] = LEVEL_HIGH;
            device_level[9] = LEVEL_HIGH;

            // chain of match loops, flagged fails logged
            build_match_chain(100);
            load(100, 82);
            own_banks(4'b1110);
            reg_write(REG_TIMEOUT, 4);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_LOG_MATCH);
            chain_delays();
            run_pattern("match chain, LOG_MATCH set", 100, 3000);
            check(model.match_total == 5 && model.timeout_total == 3,
                  $sformatf("match chain: %0d matches, %0d timeouts", model.match_total, model.timeout_total));
            check(branches_taken == 8 && latency_max <= 8,
                  $sformatf("match chain: %0d branches, R0 to pins %0d to %0d cycles", branches_taken, latency_min, latency_max));
            check(issue_rate(0, model.issued - 1) == 1.0, $sformatf("match loops of 3 to 6 vectors issue every cycle: %0d vectors in %0d cycles",
                  model.issued, cycle_of(model.issued - 1) - cycle_of(0) + 1));
            check_decision(0, DECIDE_MATCH, 101, 0, "first pass matches on the MSTART vector");
            check_decision(1, DECIDE_MATCH, 112, 2, "a later pass matches");
            check_decision(2, DECIDE_TIMEOUT, 124, 4, "no ready result times out");
            check_decision(3, DECIDE_TIMEOUT, 134, 4, "drive-only vectors never match");
            check_decision(4, DECIDE_MATCH, 143, 3, "match on the slot of the pass that would time out");
            check_decision(5, DECIDE_MATCH, 152, 1, "match on a REPEAT copy");
            check_pattern("match chain, LOG_MATCH set", 1'b1);
            for (int number = 0; number < model.fails.size(); number += 7) begin
                check_record(number, number, "match chain log");
            end
            check_log_origin("match chain");

            // same chain, flagged results not counted
            reg_write(REG_FAIL_CTRL, 0);
            chain_delays();
            run_pattern("match chain, LOG_MATCH clear", 100, 3000);
            check(model.match_total == 5 && model.timeout_total == 3,
                  $sformatf("match chain again: %0d matches, %0d timeouts", model.match_total, model.timeout_total));
            check_pattern("match chain, LOG_MATCH clear", 1'b1);

            // match loops inside two loops and two calls
            put(300, OP_NEXT, 0, EH, EL);
            put(301, OP_LOOP, 12);
            put(302, OP_LOOP, 4);
            put(303, OP_CALL, 320);
            put(304, OP_NEXT);
            put(305, OP_ENDLOOP, 303);
            put(306, OP_NEXT);
            put(307, OP_ENDLOOP, 302);
            put(308, OP_NEXT);
            put(309, OP_HALT);
            put(310, OP_NEXT);
            put(320, OP_CALL, 340);
            put(321, OP_NEXT);
            put(322, OP_RETURN);
            put(323, OP_NEXT);
            put_trigger(340);
            put_kind(341, OP_MSTART, 346, KIND_F);
            put_kind(342, OP_NEXT, 0, KIND_R);
            put_kind(343, OP_MATCH, 341, KIND_F);
            put_kind(344, OP_NEXT, 0, KIND_F);
            put(345, OP_RETURN);
            put(346, OP_RETURN);
            put(347, OP_NEXT);
            own_banks(4'b1111);
            load(300, 48);
            own_banks(4'b1110);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_LOG_MATCH);
            reg_write(REG_TIMEOUT, 6);
            ready_delays.delete();
            ready_delays = '{0, 3, 17, -1, 30, 8, 1, 22};
            ready_delay_next = 0;
            run_pattern("match loops in loops and calls", 300, 8000);
            check(model.decisions == 48 && branches_taken == 48,
                  $sformatf("loops and calls: %0d decisions, %0d branches", model.decisions, branches_taken));
            check(latency_max <= 8, $sformatf("loops and calls: R0 to pins %0d to %0d cycles", latency_min, latency_max));
            check_pattern("match loops in loops and calls");
            check_record(0, 0, "loops and calls log");
            check_record(model.log_count_expected() - 1, model.log_count_expected() - 1, "loops and calls log");
            check_log_origin("loops and calls");
            passes = 0;
            foreach (model.fails[number]) begin
                if (model.fails[number].flag) passes++;
            end
            check(passes > 0, $sformatf("loops and calls: %0d flagged fails logged", passes));
            wrap_coverage();

            // long timeout, written while the loop runs
            put_trigger(400);
            put_kind(401, OP_MSTART, 420, KIND_D);
            put_kind(402, OP_MATCH, 401, KIND_D);
            put_kind(403, OP_NEXT, 0, KIND_F);
            put(404, OP_HALT);
            put(405, OP_NEXT);
            put(420, OP_HALT);
            put(421, OP_NEXT);
            own_banks(4'b1111);
            load(400, 22);
            own_banks(4'b1110);
            reg_write(REG_TIMEOUT, 0);
            ready_delays.delete();
            begin_pattern(400);
            wait_cycles(100);
            reg_write(REG_TIMEOUT, 260);
            reg_check(REG_TIMEOUT, 260, 32'hFFFF_FFFF, "TIMEOUT written during a match loop");
            wait_pattern_end("timeout of 260 passes", 2000);
            check(model.timeout_total == 1 && model.decided_unmatched == 260,
                  $sformatf("timeout after %0d unmatched passes", model.decided_unmatched));
            check_pattern("timeout of 260 passes");
            reg_read(REG_STATUS, value);
            check(value[STATUS_MATCH_TIMEOUT], "STATUS.MATCH_TIMEOUT after a timeout");
            print_decisions = 1'b0;
        endtask

        function automatic void check_decision(int number, decide_t kind, int address, int passes, string what);
            if (number >= decided_kind.size()) begin
                check(1'b0, $sformatf("%s: decision %0d not taken", what, number));
                return;
            end
            check((decided_kind[number] == int'(kind)) && (decided_addr[number] == address) &&
                  (decided_passes[number] == passes),
                  $sformatf("%s: %s at address %0d after %0d unmatched passes", what,
                            (decided_kind[number] == int'(DECIDE_MATCH)) ? "match" : "timeout",
                            decided_addr[number], decided_passes[number]));
        endfunction

        // Estimate from the log's cycle origin how many restores read a
        // checkpoint slot written before the cycle count passed a multiple of 256.
        function automatic void wrap_coverage();
            int crossings;
            longint slot_cycle;
            longint read_cycle;
            crossings = 0;
            if (!log_origin_valid) begin
                check(1'b0, "checkpoint slot wrap: no log origin to place the slots");
                return;
            end
            foreach (decision_cycle[index]) begin
                slot_cycle = decision_cycle[index] - 1 - log_origin;
                read_cycle = decision_cycle[index] + round_trip + 1 - log_origin;
                if ((slot_cycle / 256) != (read_cycle / 256)) begin
                    crossings++;
                end
            end
            check(crossings > 0, $sformatf("checkpoint slot wrap: %0d of %0d restores read a slot across the wrap at 256",
                                           crossings, decision_cycle.size()));
        endfunction

        // --------------------------------------------------------------------
        // Test: window size and issue rate
        // --------------------------------------------------------------------
        task automatic build_rate_program();
            put(1000, OP_LOOP, 150);
            put(1001, OP_NEXT, 0, EH);
            put(1002, OP_NEXT);
            put(1003, OP_ENDLOOP, 1001);
            put(1004, OP_NEXT);
            put(1005, OP_HALT);
            put(1006, OP_NEXT);
        endtask

        task automatic rate_case(input int cycles);
            real   rate;
            real   wanted;
            string what;
            set_round_trip(cycles, $sformatf("P = %0d", cycles));
            what = $sformatf("P = %0d, L = %0d, D = %0d", cycles, return_latency, round_trip);
            run_pattern(what, 1000, 4000);
            rate   = issue_rate(50, 550);
            wanted = throttled ? real'(window_entries) / real'(round_trip - 7) : 1.0;
            check((rate >= wanted - 0.002) && (rate <= wanted + 0.002),
                  $sformatf("%s: %0.3f vectors per cycle (%0.3f Mvectors/s), spec %0.3f", what, rate,
                            rate * 1000.0 / period_ns, wanted));
            check_pattern(what);
        endtask

        task automatic test_window();
            longint phases [$];
            bit     seen [2];
            int     index;
            test_name = "window";
            phases = '{3000, period_ps - 100, period_ps - 300, 6000, period_ps - 30, 0, 500};
            seen[0] = 1'b0;
            seen[1] = 1'b0;
            power_on(phases[0], 10);
            device_level[8] = LEVEL_LOW;
            build_rate_program();
            load(1000, 7);
            build_match_chain(100);
            load(100, 82);
            own_banks(4'b1110);
            reg_write(REG_TIMEOUT, 4);
            index = 0;
            while ((index < phases.size()) && !(seen[0] && seen[1])) begin
                if (index > 0) begin
                    ret_phase_ps = phases[index];
                    clear_results();
                    apply_rst_n(100.0);
                    wait_calibration($sformatf("phase %0d ps", phases[index]));
                    own_banks(4'b1110);
                    reg_write(REG_TIMEOUT, 4);
                end
                note($sformatf("ret_clk phase %0d ps gives L = %0d", phases[index], return_latency));
                if (!seen[return_latency - 6]) begin
                    seen[return_latency - 6] = 1'b1;
                    rate_case(window_entries - 1);
                    rate_case(window_entries);
                    rate_case(window_entries + 1);
                end
                index++;
            end
            check(seen[0] && seen[1], "round trips at both return latencies L = 6 and L = 7");

            // match loops above the window
            set_round_trip(window_entries + 6, "match above the window");
            check(throttled, $sformatf("D - 7 = %0d is above WINDOW_ENTRIES", round_trip - 7));
            device_level[8] = LEVEL_HIGH;
            device_level[9] = LEVEL_HIGH;
            chain_delays();
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_LOG_MATCH);
            run_pattern("match chain above the window", 100, 8000);
            check(model.match_total == 5 && model.timeout_total == 3,
                  $sformatf("match chain above the window: %0d matches, %0d timeouts", model.match_total, model.timeout_total));
            check_pattern("match chain above the window", 1'b1);
        endtask

        // --------------------------------------------------------------------
        // Test: fail counters and fail log
        // --------------------------------------------------------------------
        // Twelve-vector loop body in which every vector fails. The HALT vector
        // fails every channel, so an even pass count leaves every counter odd,
        // which shows an inverted counter bit.
        task automatic build_fail_program(input int base, input int passes);
            bit [35:0] codes;
            put_raw(base, OP_LOOP, passes, 4'd1, all_codes(MK));
            // vector k fails channels 0 to k, so each channel counts apart
            for (int index = 0; index < 12; index++) begin
                codes = all_codes(EL);
                for (int channel = 0; channel <= index; channel++) begin
                    codes[3*channel +: 3] = EH;
                end
                put_raw(base + 1 + index, (index == 10) ? OP_ENDLOOP : OP_NEXT, (index == 10) ? base + 1 : 0,
                        4'(1 + index), codes);
            end
            put_raw(base + 13, OP_HALT, 0, 4'd2, all_codes(EH));
            put_raw(base + 14, OP_NEXT, 0, 4'd3, all_codes(MK));
        endtask

        // Two-vector loop body: one vector fails channel 4, the next passes
        task automatic build_sparse_program(input int base, input int passes);
            bit [35:0] codes;
            put_raw(base, OP_LOOP, passes, 4'd1, all_codes(MK));
            codes = all_codes(MK);
            codes[14:12] = EH;
            put_raw(base + 1, OP_ENDLOOP, base + 1, 4'd7, codes);
            codes[14:12] = EL;
            put_raw(base + 2, OP_NEXT, 0, 4'd8, codes);
            put_raw(base + 3, OP_HALT, 0, 4'd2, all_codes(MK));
            put_raw(base + 4, OP_NEXT, 0, 4'd3, all_codes(MK));
        endtask

        task automatic test_faillog();
            bit        got;
            bit [3:0]  status;
            bit [63:0] record;
            bit [31:0] first;
            bit [31:0] second;
            int        count;
            int        number;
            int        reads;

            test_name = "faillog";
            power_on(2000, 10);
            for (int channel = 0; channel < 12; channel++) begin
                device_level[channel] = LEVEL_LOW;
            end
            build_fail_program(500, 50);
            build_fail_program(600, 60);
            build_fail_program(700, 110);
            build_sparse_program(800, 300);
            load(800, 5);
            load(500, 15);
            load(600, 15);
            load(700, 15);
            own_banks(4'b1110);

            // stop mode
            run_pattern("log stop mode", 500, 4000);
            check(model.fails.size() > 512, $sformatf("stop mode: %0d fails", model.fails.size()));
            check_pattern("log stop mode", 1'b1);
            check_record(0, 0, "stop mode");
            check_record(1, 1, "stop mode");
            check_record(255, 255, "stop mode");
            check_record(511, 511, "stop mode");
            check_log_origin("stop mode");

            // wrap mode, fewer than 1023 records
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_WRAP);
            run_pattern("log wrap mode", 600, 4000);
            count = model.fails.size();
            check(count > 513 && count < 1023, $sformatf("wrap mode: %0d fails", count));
            check_pattern("log wrap mode", 1'b1);
            check_record(0, 512, "wrap mode");
            check_record((count - 1) % 512, count - 1, "wrap mode");
            check_record(count % 512, count % 512, "wrap mode");
            check_record(511, 511, "wrap mode");

            // READ_LOG against a fail every other cycle takes the free cycles
            reg_write(REG_FAIL_CTRL, 0);
            begin_pattern(800);
            wait_cycles(120);
            reads = 0;
            while (!model.finished && (reads < 8)) begin
                number = model.fails.size() - 40;
                check_record(number, number, "READ_LOG between fail writes");
                reads++;
            end
            check(reads == 8, $sformatf("%0d records read while fails were logged every other cycle", reads));
            wait_pattern_end("fail every other cycle", 4000);
            check_pattern("fail every other cycle", 1'b1);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_WRAP);

            // READ_LOG against a fail every cycle
            begin_pattern(700);
            wait_cycles(200);
            read_log(5, got, status, record);
            check(got && (status == STATUS_BUSY), $sformatf("READ_LOG during a fail every cycle: status %0d (BUSY)", status));
            wait_pattern_end("wrap mode past 1023 records", 4000);
            check(model.fails.size() > 1023, $sformatf("wrap mode: %0d fails", model.fails.size()));
            check_pattern("wrap mode past 1023 records", 1'b1);

            // FREEZE while fails are logged every cycle, then read
            begin_pattern(700);
            wait_cycles(150);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_WRAP | FAIL_CTRL_FREEZE);
            reg_check(REG_FAIL_CTRL, FAIL_CTRL_WRAP | FAIL_CTRL_FREEZE, 32'hFFFF_FFFF, "FREEZE");
            reg_read(REG_LOG_COUNT, first);
            wait_cycles(30);
            reg_read(REG_LOG_COUNT, second);
            check((first == second) && (first > 0) && (first < 1023),
                  $sformatf("FREEZE holds LOG_COUNT: %0d then %0d", first, second));
            count = int'(first);
            number = count - 1;
            read_log(number % 512, got, status, record);
            check(got && (status == STATUS_OK), $sformatf("READ_LOG with FREEZE while fails go on: status %0d", status));
            if (got && (status == STATUS_OK) && (number < model.fails.size())) begin
                check(record[31:19] == model.fails[number].addr && record[18:7] == model.fails[number].fails,
                      $sformatf("FREEZE: record %0d is fail %0d (address %0d)", number % 512, number, record[31:19]));
            end
            check_record(0, (count > 512) ? 512 : 0, "FREEZE");
            wait_pattern_end("fails counted while frozen", 4000);
            check_pattern("fails counted while frozen", 1'b1);
            reg_check(REG_LOG_COUNT, 32'(count), 32'h3FF, "LOG_COUNT stays frozen");
            reg_check(REG_FAIL_CTRL, FAIL_CTRL_WRAP | FAIL_CTRL_FREEZE, 32'hFFFF_FFFF, "FREEZE held");
            reg_write(REG_FAIL_CTRL, 0);

            // CLEAR
            clear_all();
            reg_check(REG_LOG_COUNT, 0, 32'h3FF, "CLEAR");
            reg_check(REG_FAIL_COUNT + 8'd3, 0, 32'hFF_FFFF, "CLEAR");
            reg_check(REG_MATCH_COUNT, 0, 32'hFFFF_FFFF, "CLEAR");
            reg_check(REG_STATUS, 32'h8, 32'h0000_0787, "CLEAR");
            check(stat_fail === 1'b0, "CLEAR clears stat_fail");
            read_log(300, got, status, record);
            check(got && (status == STATUS_OK), "READ_LOG of an unwritten record is answered OK");
        endtask

        // --------------------------------------------------------------------
        // Test: banks, loads and host packets
        // --------------------------------------------------------------------
        task automatic test_banks();
            bit        got;
            bit [3:0]  status;
            bit [31:0] value;
            bit [63:0] data;
            int        command;
            int        unknown_commands [$];

            test_name = "banks";
            unknown_commands = '{0, 6, 15};
            power_on(2000, 10);

            // HALT at 8191 with bank 0 host-owned
            for (int address = 8184; address < 8191; address++) put(address, OP_NEXT);
            put(8191, OP_HALT);
            load(8184, 8);
            own_banks(4'b0111);
            run_pattern("HALT at 8191, bank 0 host-owned", 8184, 400);
            check_pattern("HALT at 8191, bank 0 host-owned");

            // HALT at 2047 while bank 1 is loaded
            put(2000, OP_LOOP, 150);
            put(2001, OP_ENDLOOP, 2001);
            put(2002, OP_NEXT);
            for (int address = 2003; address < 2047; address++) put(address, OP_NEXT);
            put(2047, OP_HALT);
            for (int address = 2048; address < 2073; address++) put(address, OP_NEXT, 0, MK, MK, MK, MK, 2'd1);
            put(2071, OP_HALT, 0, MK, MK, MK, MK, 2'd1);
            own_banks(4'b1111);
            load(2000, 48);
            own_banks(4'b1110);
            begin_pattern(2000);
            load(2048, 25);
            wait_pattern_end("HALT at 2047 while bank 1 loads", 2000);
            check(model.final_error == ERR_NONE, "HALT at 2047 raises no error");
            check_pattern("HALT at 2047 while bank 1 loads");
            own_banks(4'b1100);
            run_pattern("words loaded during the pattern", 2048, 400);
            check_pattern("words loaded during the pattern");

            // a real issue from a host-owned bank
            for (int address = 4088; address < 4096; address++) put(address, OP_NEXT);
            put(1500, OP_NEXT);
            put(1501, OP_JUMP, 5000);
            put(1502, OP_NEXT);
            own_banks(4'b1111);
            load(4088, 8);
            load(1500, 3);
            own_banks(4'b1100);
            run_pattern("sequential fetch into host-owned bank 2", 4088, 400);
            check(model.final_error == ERR_HOST_BANK, "model: HOST_BANK after 4095");
            check_pattern("sequential fetch into host-owned bank 2");
            run_pattern("jump into host-owned bank 2", 1500, 400);
            check(model.final_error == ERR_HOST_BANK, "model: HOST_BANK at the jump target");
            check_pattern("jump into host-owned bank 2");

            // bank taken from the sequencer while it runs there
            put(3000, OP_LOOP, 3000);
            put(3001, OP_ENDLOOP, 3001);
            put(3002, OP_NEXT);
            put(3003, OP_HALT);
            own_banks(4'b1111);
            load(3000, 4);
            own_banks(4'b1100);
            begin_pattern(3000, 1'b1);
            wait_cycles(200);
            error_possible = 1'b1;
            reg_write(REG_BANK_OWNER, 32'b1110);
            model.bank_owner = 4'b1100;
            wait_pattern_end("BANK_OWNER write takes bank 1", 400);
            model.final_error = ERR_HOST_BANK;
            check(model.issued > 150, $sformatf("pattern ran %0d vectors before losing its bank", model.issued));
            check_pattern("BANK_OWNER write takes bank 1");
            model.bank_owner = 4'b1110;

            // LOAD to a sequencer-owned bank is refused and writes nothing
            put(1600, OP_NEXT);
            put(1601, OP_HALT);
            put(1602, OP_NEXT);
            own_banks(4'b1111);
            load(1600, 3);
            own_banks(4'b1100);
            put(1600, OP_NEXT, 0, MK, MK, MK, MK, 2'd2);
            put(1601, OP_NEXT, 0, MK, MK, MK, MK, 2'd2);
            load(1600, 2, STATUS_REFUSED);
            run_pattern("refused LOAD left bank 0 unchanged", 1600, 400);
            check_pattern("refused LOAD left bank 0 unchanged");

            // LOAD across a sequencer bank and a host bank
            put(4094, OP_NEXT);
            put(4095, OP_NEXT);
            put(4096, OP_NEXT);
            put(4097, OP_HALT);
            put(4098, OP_NEXT);
            own_banks(4'b1111);
            load(4094, 5);
            own_banks(4'b1100);
            put(4095, OP_NEXT, 0, MK, MK, MK, MK, 2'd3);
            put(4096, OP_NEXT, 0, MK, MK, MK, MK, 2'd3);
            load(4095, 2, STATUS_REFUSED);
            own_banks(4'b1000);
            run_pattern("LOAD across banks 1 and 2", 4094, 400);
            check_pattern("LOAD across banks 1 and 2");

            // LOAD wrapping from 8191 to 0
            own_banks(4'b1111);
            put(8190, OP_NEXT, 0, MK, MK, MK, MK, 2'd1);
            put(8191, OP_NEXT, 0, MK, MK, MK, MK, 2'd1);
            put(0, OP_HALT, 0, MK, MK, MK, MK, 2'd1);
            put(1, OP_NEXT, 0, MK, MK, MK, MK, 2'd1);
            load(8190, 4);
            own_banks(4'b0000);
            run_pattern("LOAD wrapping from 8191 to 0", 8190, 400);
            check_pattern("LOAD wrapping from 8191 to 0");

            // host packets
            foreach (unknown_commands[index]) begin
                command = unknown_commands[index];
                packet.delete();
                packet.push_back(4'(command));
                host_transact(PACKET_OTHER, $sformatf("command %h", command), got, status, data);
                check(got && (status == STATUS_ERROR), $sformatf("unknown command %h answered %0d (ERROR)", command, status));
            end
            reg_write(REG_START_ADDR, 32'h0123);
            packet.delete();
            packet.push_back(4'h1);
            packet_nibbles(64'(REG_START_ADDR), 2);
            packet_nibbles(64'h0000_0456, 8);
            host_transact(PACKET_WRITE, "cut WRITE_REG", got, status, data, 6);
            check(got && (status == STATUS_ERROR), $sformatf("cut WRITE_REG answered %0d (ERROR)", status));
            reg_check(REG_START_ADDR, 32'h0123, 32'hFFFF_FFFF, "cut WRITE_REG changed nothing");
            packet.delete();
            packet.push_back(4'h3);
            packet_nibbles(64'd4400, 4);
            packet_nibbles(64'd1, 2);
            packet_nibbles(64'h0123_4567_89AB_CDEF, 16);
            host_transact(PACKET_LOAD, "cut LOAD", got, status, data, 12);
            check(got && (status == STATUS_ERROR), $sformatf("cut LOAD answered %0d (ERROR)", status));
            reg_check(8'h8F, 0, 32'hFFFF_FFFF, "unlisted register");
            reg_check(8'h1C, 0, 32'hFFFF_FFFF, "unlisted register");
            reg_check(8'hFF, 0, 32'hFFFF_FFFF, "unlisted register");
            reg_write(REG_ID, 32'h1234_5678);
            reg_write(8'h20, 32'h1234_5678);
            reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
            reg_write(REG_REVISION, ~model.revision_expected());
            reg_check(REG_REVISION, model.revision_expected(), 32'hFFFF_FFFF, "REVISION after a write of its inverse");
            reg_write(REG_START_ADDR, 32'hFFFF_FFFF);
            reg_check(REG_START_ADDR, 32'h1FFF, 32'hFFFF_FFFF, "unused bits of START_ADDR");
            reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
            reg_check(REG_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "unused bits of TIMEOUT");
            reg_write(REG_FAIL_CTRL, 32'hFFFF_FFF0);
            reg_check(REG_FAIL_CTRL, 0, 32'hFFFF_FFFF, "unused bits of FAIL_CTRL");
            reg_write(REG_BANK_OWNER, 32'hFFFF_FFF5);
            reg_check(REG_BANK_OWNER, 32'h5, 32'hFFFF_FFFF, "unused bits of BANK_OWNER");
            reg_write(REG_FAIL_CTRL, 32'hFFFF_FFFF);
            reg_check(REG_FAIL_CTRL, 32'hF, 32'hFFFF_FFFF, "FAIL_CTRL written with all ones");
            reg_write(REG_BANK_OWNER, 32'h0000_000A);
            clear_all();
            reg_write(8'h20, 32'h0000_0000);
            reg_check(REG_START_ADDR, 32'h1FFF, 32'hFFFF_FFFF, "writes of other registers");
            reg_check(REG_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "writes of other registers");
            reg_check(REG_FAIL_CTRL, 32'hF, 32'hFFFF_FFFF, "writes of other registers");
            reg_check(REG_BANK_OWNER, 32'hA, 32'hFFFF_FFFF, "writes of other registers");
            reg_write(REG_FAIL_CTRL, 0);
            reg_write(REG_TIMEOUT, 0);
            reg_write(REG_START_ADDR, 0);

            // a packet that starts before the previous response ends is ignored
            packet.delete();
            packet.push_back(4'h2);
            packet_nibbles(64'(REG_ID), 2);
            flush_responses();
            host_send();
            while (host_tx_valid !== 1'b1) @(negedge host_clk);
            packet.delete();
            packet.push_back(4'h2);
            packet_nibbles(64'(REG_BANK_OWNER), 2);
            host_send();
            wait_host_cycles(200);
            check(done_length.size() == 1, $sformatf("two packets at once: %0d response(s)", done_length.size()));
            if (done_length.size() != 0) begin
                check((done_bits[0][3:0] == STATUS_OK) && (response_word(done_bits[0]) == CHIP_ID),
                      $sformatf("the answer is the first packet's: status %0d, data %h", done_bits[0][3:0],
                                response_word(done_bits[0])));
            end
            flush_responses();
        endtask

        // --------------------------------------------------------------------
        // Test: memory BIST
        // --------------------------------------------------------------------
        task automatic test_bist();
            bit [3:0]  status;
            bit [31:0] value;
            bit        got;
            bit [63:0] data;
            int        polls;
            int        offset;

            test_name = "bist";
            power_on(2000, 10);
            put(800, OP_LOOP, 400);
            put(801, OP_ENDLOOP, 801);
            put(802, OP_NEXT);
            put(803, OP_HALT);
            put(804, OP_NEXT);
            for (int address = 810; address < 820; address++) put(address, OP_NEXT);
            put(820, OP_HALT);
            put(821, OP_NEXT);
            load(800, 22);
            own_banks(4'b1110);

            // refused while running
            begin_pattern(800);
            wait_cycles(100);
            bist_request(status);
            check(status == STATUS_REFUSED, $sformatf("BIST while RUNNING answered %0d (REFUSED)", status));
            reg_check(REG_BIST_STATUS, 0, 32'h3FF, "refused BIST changed nothing");
            wait_pattern_end("pattern after a refused BIST", 2000);
            check_pattern("pattern after a refused BIST");

            // refused with results pending
            set_round_trip(150, "long round trip");
            begin_pattern(810);
            while (!model.finished && !pattern_broken) @(posedge vclk);
            bist_request(status);
            check(status == STATUS_REFUSED, $sformatf("BIST with WINDOW_BUSY answered %0d (REFUSED)", status));
            reg_read(REG_STATUS, value);
            check(!value[STATUS_RUNNING] && value[STATUS_WINDOW_BUSY] && !value[STATUS_BIST_BUSY],
                  $sformatf("STATUS after the refused BIST: %h", value));
            wait_pattern_end("pattern after a refused BIST", 400);
            check_pattern("short pattern, long round trip");
            set_round_trip(10, "short round trip");

            bist_during_calibration();

            // BIST on all eight macros
            bist_request(status);
            check(status == STATUS_OK, $sformatf("BIST while halted answered %0d (OK)", status));
            bist_active = 1'b1;
            reg_read(REG_STATUS, value);
            check(value[STATUS_BIST_BUSY], $sformatf("STATUS.BIST_BUSY during BIST: %h", value));
            reg_check(REG_BIST_STATUS, 32'h200, 32'h200, "BIST_STATUS.BUSY during BIST");
            control(CONTROL_START, STATUS_REFUSED);
            control(CONTROL_CALIBRATE, STATUS_REFUSED);
            put(830, OP_HALT);
            load(830, 1, STATUS_REFUSED);
            read_log(0, got, status, data);
            check(got && (status == STATUS_REFUSED), $sformatf("READ_LOG during BIST answered %0d (REFUSED)", status));
            reg_write(REG_TIMEOUT, 7);
            reg_check(REG_TIMEOUT, 7, 32'hFFFF, "register write during BIST");
            reg_read(REG_BIST_STATUS, value);
            polls = 0;
            while (value[9] && (polls < 60)) begin
                wait_cycles(1000);
                reg_read(REG_BIST_STATUS, value);
                polls++;
            end
            bist_active = 1'b0;
            check(value[9:0] == 10'h100, $sformatf("BIST_STATUS after BIST: %h (done, no macro failed)", value));
            note($sformatf("BIST took about %0d thousand cycles", polls));
            reg_read(REG_STATUS, value);
            check(value[STATUS_BIST_DONE] && !value[STATUS_BIST_FAIL] && !value[STATUS_BIST_BUSY] && !value[STATUS_ERROR_BIT],
                  $sformatf("STATUS after BIST: %h", value));
            reg_check(REG_ERROR_CODE, 0, 32'hF, "after BIST");

            // every macro works again after BIST
            own_banks(4'b1111);
            build_match_chain(100);
            load(100, 82);
            own_banks(4'b1110);
            device_level[8] = LEVEL_HIGH;
            device_level[9] = LEVEL_HIGH;
            reg_write(REG_TIMEOUT, 4);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_LOG_MATCH);
            chain_delays();
            run_pattern("match chain after BIST", 100, 3000);
            check_pattern("match chain after BIST", 1'b1);
            check_record(0, 0, "log after BIST");
            check_record(model.fails.size() - 1, model.fails.size() - 1, "log after BIST");

            // rst_n during BIST. March C- runs one operation per cycle, so its
            // third element, up(r1,w0), starts about 6144 cycles in and moves
            // one word up every two cycles. Cutting it there leaves all-zero
            // words below one offset and all-one words from it on, in all four
            // banks at once. The offset must be odd, since a bank address bit
            // inverted at every access keeps an even offset's words in place.
            for (int cut = 0; cut < 3; cut++) begin
                bist_request(status);
                check(status == STATUS_OK, $sformatf("BIST to be cut by rst_n answered %0d (OK)", status));
                bist_active = 1'b1;
                wait_cycles(6144 + 1402 + 2 * cut);
                apply_rst_n(100.0);
                bist_active = 1'b0;
                wait_calibration("rst_n during BIST");
                reg_check(REG_BIST_STATUS, 0, 32'h3FF, "rst_n during BIST");
                reg_check(REG_STATUS, 32'h8, 32'h7FF, "rst_n during BIST");
                bist_cut_offset(offset);
                if ((offset % 2) == 1) break;
            end
            check((offset % 2) == 1, $sformatf("rst_n cut BIST at an odd word offset (%0d)", offset));
            bist_cut_banks(offset);

            bist_before_ret_clk();
        endtask

        // Both resets released with ret_clk stopped, then BIST, and ret_clk
        // starting 9,000 cycles into it. The automatic calibration's marker
        // must wait for the end of BIST, and the pins show the idle vector
        // until then.
        task automatic bist_before_ret_clk();
            bit [3:0]  status;
            bit [31:0] value;
            bit        got;
            longint    poll_start;
            longint    last_busy;
            longint    done_seen;
            int        polls;
            string     what;

            what = "ret_clk started during BIST";
            ret_running = 1'b0;
            clear_results();
            fork
                apply_rst_n(150.0);
                pulse_host_reset(150.0, 20.0);
            join
            wait (host_rst_n === 1'b1);
            wait_host_cycles(3);
            flush_responses();
            poll_until_answered(REG_ID, got, status, value);
            check(got && (status == STATUS_OK) && (value == CHIP_ID),
                  $sformatf("%s: first answer after both resets: status %0d, ID %h", what, status, value));
            bist_request(status);
            check(status == STATUS_OK, $sformatf("%s: BIST before ret_clk answered %0d (OK)", what, status));
            bist_active = 1'b1;
            wait_cycles(9000);
            ret_running = 1'b1;

            // A poll that still reads BUSY was sampled after it started, so
            // BIST ran at least until then.
            last_busy = 0;
            polls     = 0;
            do begin
                poll_start = vcycle;
                reg_read(REG_BIST_STATUS, value);
                if (value[9]) begin
                    last_busy = poll_start;
                end
                polls++;
            end while (value[9] && (polls < 2000));
            done_seen   = vcycle;
            bist_active = 1'b0;
            check(value[9:0] == 10'h100, $sformatf("%s: BIST_STATUS after BIST: %h (done, no macro failed)", what, value));
            wait_calibration(what);
            check((marker_cycle > last_busy) && (marker_cycle <= done_seen + 64),
                  $sformatf("%s: marker %0d cycles after the last poll that read BIST busy, %0d after the first that read done",
                            what, marker_cycle - last_busy, marker_cycle - done_seen));
        endtask

        // BIST packets sent at set delays after a CALIBRATE write, in the
        // quiet wait, in the cycles around the marker's departure and during
        // the round-trip count, then one right after CAL_DONE and one right
        // after an rst_n release with ret_clk running.
        task automatic bist_during_calibration();
            int        delays [$];
            int        trips [$];
            int        shifts [$];
            int        phases [3];
            bit [31:0] bist_status;
            bit [31:0] value;
            bit [3:0]  status;
            bit        got;
            bit        busy_seen;
            longint    sent;
            longint    offset;
            int        polls;
            string     what;

            // Delays from the write's last nibble, with the board round trip.
            // The second pass around the marker writes CALIBRATE one host
            // cycle later, on another host_clk phase against vclk, so that
            // its BIST packets are taken in other cycles than the first's.
            delays = '{1100, 1150, 40, 600};
            trips  = '{150, 150, 10, 10};
            shifts = '{0, 0, 0, 0};
            for (int delay = 1012; delay <= 1030; delay++) begin
                delays.push_back(delay);
                trips.push_back(10);
                shifts.push_back(0);
            end
            for (int delay = 1018; delay <= 1026; delay++) begin
                delays.push_back(delay);
                trips.push_back(10);
                shifts.push_back(1);
            end

            // refused while a calibration runs
            phases = '{0, 0, 0};
            reg_read(REG_BIST_STATUS, bist_status);
            foreach (delays[index]) begin
                what = $sformatf("BIST %0d cycles after CALIBRATE, P = %0d, shift %0d", delays[index], trips[index],
                                 shifts[index]);
                if (board_round_trip != trips[index]) begin
                    board_round_trip = trips[index];
                    clear_results();
                end
                markers_seen = 0;
                cal_expected = 1'b1;
                wait_host_cycles(shifts[index]);
                control(CONTROL_CALIBRATE);
                cal_request_cycle = packet_end_vcycle;
                while (vcycle < cal_request_cycle + delays[index]) @(posedge vclk);
                refused_bist(what, bist_status, sent);
                wait_calibration(what);
                check_marker_time(what);
                offset = sent - marker_cycle;
                note($sformatf("%s: last nibble %0d cycles from the marker on vec_out, D = %0d", what, offset, round_trip));
                if (offset < -100) begin
                    phases[0]++;
                end else if ((offset >= -16) && (offset < 0)) begin
                    phases[1]++;
                end else if ((offset >= 0) && (offset < round_trip - 8)) begin
                    phases[2]++;
                end
            end
            check((phases[0] != 0) && (phases[1] != 0) && (phases[2] != 0),
                  $sformatf("BIST during calibration: %0d packets in the quiet wait, %0d in the 16 cycles before the marker, %0d in the count",
                            phases[0], phases[1], phases[2]));

            // taken right after CAL_DONE, with the idle vector on the pins
            what = "BIST right after CAL_DONE";
            bist_request(status);
            sent = packet_end_vcycle;
            check(status == STATUS_OK, $sformatf("%s answered %0d (OK)", what, status));
            bist_active = 1'b1;
            reg_read(REG_BIST_STATUS, value);
            busy_seen = value[9];
            polls     = 0;
            while (value[9] && (polls < 60)) begin
                wait_cycles(1000);
                reg_read(REG_BIST_STATUS, value);
                polls++;
            end
            bist_active = 1'b0;
            check(busy_seen && (value[9:0] == 10'h100),
                  $sformatf("%s: BIST_STATUS %h after BIST (busy first, then done with no macro failed)", what, value[9:0]));
            check(last_active_cycle < sent,
                  $sformatf("%s: vec_out %h at cycle %0d, %0d cycles after the BIST packet's last nibble", what,
                            last_active_vector, last_active_cycle, last_active_cycle - sent));

            // refused right after rst_n, while the automatic calibration runs
            what = "BIST right after rst_n with ret_clk running";
            clear_results();
            apply_rst_n(100.0);
            poll_until_answered(REG_ID, got, status, value);
            check(got && (status == STATUS_OK) && (value == CHIP_ID),
                  $sformatf("%s: first answer after rst_n: status %0d, ID %h", what, status, value));
            refused_bist(what, 32'h0, sent);
            wait_calibration(what);
            check_marker_time(what);
        endtask

        // A BIST packet must be answered REFUSED with nothing done. One that
        // is taken must leave the idle vector on the pins, and is cut by rst_n
        // so that the test can go on.
        task automatic refused_bist(input string what, input bit [31:0] expected, output longint sent);
            bit [3:0]  status;
            bit [31:0] value;

            bist_request(status);
            sent = packet_end_vcycle;
            check(status == STATUS_REFUSED, $sformatf("%s: answered %0d (REFUSED)", what, status));
            reg_read(REG_BIST_STATUS, value);
            check(value[9:0] == expected[9:0],
                  $sformatf("%s: BIST_STATUS %h after the packet, expected %h", what, value[9:0], expected[9:0]));
            if (value[9]) begin
                check(last_active_cycle < sent,
                      $sformatf("%s: vec_out %h at cycle %0d, %0d cycles after the taken BIST's last nibble", what,
                                last_active_vector, last_active_cycle, last_active_cycle - sent));
                bist_active = 1'b1;
                clear_results();
                apply_rst_n(100.0);
                bist_active = 1'b0;
            end
        endtask

        function automatic void check_marker_time(string what);
            check((marker_cycle - cal_request_cycle >= MARKER_CYCLES) &&
                  (marker_cycle - cal_request_cycle <= MARKER_CYCLES + REQUEST_SLACK),
                  $sformatf("%s: marker left %0d cycles after the request's mark (1,026 plus at most 20)", what,
                            marker_cycle - cal_request_cycle));
        endfunction

        // Bank 0 is read up to its first all-one word, which is an illegal
        // opcode.
        task automatic bist_cut_offset(output int offset);
            bit [31:0] value;
            int        polls;
            bit        zeros;

            own_banks(4'b0000);
            dump_vectors.delete();
            dump_mode      = 1'b1;
            error_possible = 1'b1;
            reg_write(REG_START_ADDR, 0);
            control(CONTROL_START);
            polls = 0;
            reg_read(REG_STATUS, value);
            while (value[STATUS_RUNNING] && (polls < 30)) begin
                wait_cycles(100);
                reg_read(REG_STATUS, value);
                polls++;
            end
            wait_cycles(40);
            dump_mode = 1'b0;
            reg_read(REG_VECTOR_COUNT, value);
            offset = int'(value);
            zeros  = 1'b1;
            foreach (dump_vectors[index]) begin
                zeros &= (dump_vectors[index] == 40'h0);
            end
            check((offset > 0) && (offset < 2048) && (dump_vectors.size() == offset) && zeros,
                  $sformatf("bank 0 after BIST cut by rst_n: %0d all-zero words issued, %0d on vec_out, %s", offset,
                            dump_vectors.size(), zeros ? "all zero" : "not all zero"));
            reg_check(REG_ERROR_CODE, ERR_ILLEGAL_OPCODE, 32'hF, "bank 0 after BIST cut by rst_n");
            note($sformatf("rst_n cut BIST with %0d words of each bank rewritten by up(r1,w0)", offset));
            clear_all();
        endtask

        // The other banks must hold the same words at the same offsets.
        task automatic bist_cut_banks(input int offset);
            string what;

            for (int bank = 1; bank < 4; bank++) begin
                for (int index = 0; index < offset; index++) begin
                    model.mem[2048 * bank + index] = '0;
                end
                model.mem[2048 * bank + offset] = '1;
                what = $sformatf("bank %0d after BIST cut by rst_n", bank);
                error_case(what, 2048 * bank, ERR_ILLEGAL_OPCODE);
                check(model.issued == offset, $sformatf("%s: %0d all-zero words, as in bank 0", what, model.issued));
                clear_all();
            end
        endtask

        // --------------------------------------------------------------------
        // Test: resets
        // --------------------------------------------------------------------
        // READ_REG until the answer is no longer IN_RESET
        task automatic poll_until_answered(input bit [7:0] address, output bit got, output bit [3:0] status,
                                           output bit [31:0] value);
            int polls;
            polls  = 0;
            status = STATUS_IN_RESET;
            got    = 1'b1;
            while (got && (status == STATUS_IN_RESET) && (polls < 20)) begin
                reg_read_status(address, got, status, value);
                polls++;
            end
        endtask

        // host_rst_n low for low_ns from delay_ns on, while the main thread may
        // be in a packet
        task automatic pulse_host_reset(input real low_ns, input real delay_ns);
            #(delay_ns);
            host_rst_n = 1'b0;
            flush_responses();
            #(low_ns);
            host_rst_n = 1'b1;
        endtask

        // The first packet after host_rst_n rises starts on the third rising edge.
        task automatic packet_after_host_reset(input string what);
            bit        got;
            bit [3:0]  status;
            bit [63:0] data;
            int        length;
            longint    start;
            // host_rst_n rose before rising edge 1; the first nibble goes out
            // after edge 2 and is sampled on edge 3
            @(posedge host_clk);
            @(posedge host_clk);
            packet.delete();
            packet.push_back(4'h2);
            packet_nibbles(64'(REG_ID), 2);
            @(negedge host_clk);
            // responses that ended before the reset were flushed at its fall
            check((done_length.size() == 0) && (response_length == 0) && (host_tx_valid === 1'b0),
                  $sformatf("%s: no response nibble from host_rst_n to the next packet", what));
            flush_responses();
            host_rx_valid = 1'b1;
            host_rx_data  = packet[0];
            @(negedge host_clk);
            host_rx_data = packet[1];
            @(negedge host_clk);
            host_rx_data = packet[2];
            @(negedge host_clk);
            host_rx_valid = 1'b0;
            host_rx_data  = '0;
            packet_end    = hcycle;
            host_wait(300, got, status, data, length, start);
            check(got && (status == STATUS_OK) && (length == 9) && (data[31:0] == CHIP_ID),
                  $sformatf("%s: packet on the third host_clk edge after release answered %0d, %0d nibbles, data %h", what,
                            status, length, data[31:0]));
        endtask

        task automatic test_resets();
            bit        got;
            bit [3:0]  status;
            bit [31:0] value;
            bit [63:0] data;
            int        offsets [$];
            real       widths [$];
            real       delays [$];
            bit [31:0] old_value;
            bit [31:0] new_value;
            bit        cut;
            string     what;

            test_name = "resets";
            power_on(2000, 10);

            // host_rst_n in the middle of a LOAD
            for (int address = 4200; address < 4208; address++) put(address, OP_NEXT);
            put(4208, OP_HALT);
            put(4209, OP_NEXT);
            load(4200, 10);
            for (int address = 4200; address < 4208; address++) put(address, OP_NEXT, 0, MK, MK, MK, MK, 2'd1);
            packet.delete();
            packet.push_back(4'h3);
            packet_nibbles(64'd4200, 4);
            packet_nibbles(64'd7, 2);
            for (int address = 4200; address < 4208; address++) packet_nibbles(image[address], 16);
            flush_responses();
            fork
                host_send();
                begin
                    wait_host_cycles(7 + 16 * 5 + 8);
                    pulse_host_reset(100.0, 4.2);
                end
            join
            packet_after_host_reset("host_rst_n during a LOAD");
            wait_host_cycles(100);
            check(done_length.size() == 0, "the cut LOAD got no response");
            flush_responses();
            reg_check(REG_REVISION, model.revision_expected(), 32'hFFFF_FFFF, "after host_rst_n");
            own_banks(4'b1011);
            dump_vectors.delete();
            dump_mode = 1'b1;
            reg_write(REG_START_ADDR, 4200);
            control(CONTROL_START);
            wait_cycles(60);
            dump_mode = 1'b0;
            if (dump_vectors.size() == 9) begin
                for (int index = 0; index < 8; index++) begin
                    put(4200 + index, OP_NEXT, 0, MK, MK, MK, MK, 2'd1);
                    value[0] = (dump_vectors[index] == image[4200 + index][39:0]);
                    put(4200 + index, OP_NEXT);
                    value[1] = (dump_vectors[index] == image[4200 + index][39:0]);
                    check((index < 5) ? value[0] : value[1],
                          $sformatf("host_rst_n during LOAD: word %0d is %s", index, value[0] ? "new" : value[1] ? "old" : "neither"));
                end
            end else begin
                check(1'b0, $sformatf("host_rst_n during LOAD: %0d vectors read back, expected 9", dump_vectors.size()));
            end
            own_banks(4'b1111);
            model.finished = 1'b1;

            // host_rst_n while a pattern runs and register writes are in flight
            put(900, OP_LOOP, 4000);
            put(901, OP_ENDLOOP, 901);
            put(902, OP_NEXT);
            put(903, OP_HALT);
            put(904, OP_NEXT);
            load(900, 5);
            own_banks(4'b1110);
            begin_pattern(900, 1'b1);
            // host cycles after the packet's start, widths from the minimum up,
            // and the fall at several points of the host_clk period
            offsets = '{-4, 0, 1, 2, 3, 5, 8, 30};
            widths  = '{100.0, 100.0, 100.0, 163.7, 100.0, 120.4, 301.9, 100.0};
            delays  = '{4.2, 19.6, 0.4, 9.8, 10.3, 15.1, 4.2, 7.7};
            old_value = 32'h0AAA;
            reg_write(REG_START_ADDR, old_value);
            foreach (offsets[index]) begin
                new_value = old_value ^ 32'h1FFF;
                packet.delete();
                packet.push_back(4'h1);
                packet_nibbles(64'(REG_START_ADDR), 2);
                packet_nibbles(64'(new_value), 8);
                flush_responses();
                fork
                    host_send();
                    begin
                        wait_host_cycles(11 + offsets[index]);
                        pulse_host_reset(widths[index], delays[index]);
                    end
                join
                wait (host_rst_n === 1'b1);
                packet_after_host_reset($sformatf("host_rst_n of %0.1f ns %0d cycles after a WRITE_REG", widths[index],
                                                  offsets[index]));
                reg_read(REG_START_ADDR, value);
                // the last nibble is sampled 12 host cycles after the start
                if (offsets[index] <= 0) begin
                    check(value == old_value, $sformatf("write cut by host_rst_n before its end: START_ADDR %h (old %h)",
                                                        value, old_value));
                end else begin
                    check((value == old_value) || (value == new_value),
                          $sformatf("write with host_rst_n %0d cycles after it: START_ADDR %h (old %h, new %h)",
                                    offsets[index], value, old_value, new_value));
                end
                old_value = value;
            end
            // a response cut by host_rst_n
            packet.delete();
            packet.push_back(4'h2);
            packet_nibbles(64'(REG_ID), 2);
            flush_responses();
            host_send();
            while (host_tx_valid !== 1'b1) @(negedge host_clk);
            wait_host_cycles(3);
            pulse_host_reset(100.0, 13.7);
            packet_after_host_reset("host_rst_n during a response");
            packet.delete();
            packet.push_back(4'h4);
            packet_nibbles(64'd0, 3);
            flush_responses();
            host_send();
            while (host_tx_valid !== 1'b1) @(negedge host_clk);
            pulse_host_reset(257.3, 4.2);
            packet_after_host_reset("host_rst_n during a READ_LOG response");

            // host_rst_n of 100 ns in steps of 9.3 ns across a READ_LOG response
            for (int step = 0; step < 32; step++) begin
                packet.delete();
                packet.push_back(4'h4);
                packet_nibbles(64'(step), 3);
                flush_responses();
                fork
                    host_send();
                    begin
                        wait_host_cycles(4);
                        pulse_host_reset(100.0, 1.1 + 9.3 * real'(step));
                    end
                join
                wait (host_rst_n === 1'b1);
                packet_after_host_reset($sformatf("host_rst_n %0.1f ns after host cycle 4 of a READ_LOG", 1.1 + 9.3 * real'(step)));
            end
            check(!model.finished && !pattern_broken, "pattern kept running through the host resets");
            control(CONTROL_STOP);
            wait_pattern_end("pattern with host resets", 400);
            check_pattern("pattern with host resets");

            // rst_n in the middle of a LOAD, IN_RESET while low, first answer after
            reg_write(REG_START_ADDR, 32'h0ABC);
            own_banks(4'b1111);
            packet.delete();
            packet.push_back(4'h3);
            packet_nibbles(64'd4300, 4);
            packet_nibbles(64'd3, 2);
            for (int index = 0; index < 4; index++) packet_nibbles(image[4200 + index], 16);
            flush_responses();
            fork
                host_transact(PACKET_LOAD, "LOAD cut by rst_n", got, status, data, -1, 1'b1);
                begin
                    wait_host_cycles(7 + 16 + 5);
                    #1.3;
                    rst_n = 1'b0;
                    model.reset();
                    first_fail_cycle = NEVER;
                    error_possible   = 1'b0;
                end
            join
            check(got && (status == STATUS_ERROR), $sformatf("packet cut by rst_n answered %0d (ERROR)", status));
            reg_read_status(REG_ID, got, status, value);
            check(got && (status == STATUS_IN_RESET), $sformatf("packet during rst_n answered %0d (IN_RESET)", status));
            markers_seen = 0;
            cal_expected = 1'b1;
            #3.3;
            rst_n = 1'b1;
            poll_until_answered(REG_START_ADDR, got, status, value);
            check(got && (status == STATUS_OK) && (value == 0),
                  $sformatf("first answer after rst_n: status %0d, START_ADDR %h (reset value 0)", status, value));
            wait_calibration("after rst_n during a LOAD");

            // rst_n against a READ_REG: host cycles after the packet's start, or
            // (negative) after its response starts. The last nibble is sampled
            // 4 host cycles after the start.
            offsets = '{2, 3, 4, 6, -1, -4};
            widths  = '{100.0, 137.9, 100.0, 226.1, 100.0, 100.0};
            delays  = '{3.1, 17.9, 8.6, 12.2, 5.3, 0.7};
            foreach (offsets[index]) begin
                packet.delete();
                packet.push_back(4'h2);
                packet_nibbles(64'(REG_ID), 2);
                flush_responses();
                fork
                    host_transact(PACKET_READ, "READ_REG against rst_n", got, status, data, -1, 1'b1);
                    begin
                        if (offsets[index] > 0) begin
                            wait_host_cycles(offsets[index]);
                        end else begin
                            while (host_tx_valid !== 1'b1) @(negedge host_clk);
                            wait_host_cycles(-1 - offsets[index]);
                        end
                        #(delays[index]);
                        pulse_rst_n(widths[index]);
                    end
                join
                what = $sformatf("rst_n of %0.1f ns at %0d host cycles from the %s", widths[index],
                                 (offsets[index] > 0) ? offsets[index] : -1 - offsets[index],
                                 (offsets[index] > 0) ? "READ_REG" : "response");
                cut  = (offsets[index] > 0) && (offsets[index] < 4);
                if (cut) begin
                    check(got && (status == STATUS_ERROR), $sformatf("%s: answered %0d (ERROR)", what, status));
                end else begin
                    check(got && ((status == STATUS_ERROR) || ((status == STATUS_OK) && (data[31:0] == CHIP_ID))),
                          $sformatf("%s: answered %0d, data %h (ERROR, or OK with the ID)", what, status, data[31:0]));
                end
                poll_until_answered(REG_ID, got, status, value);
                check(got && (status == STATUS_OK) && (value == CHIP_ID),
                      $sformatf("%s: first answer after it: status %0d, ID %h", what, status, value));
                wait_calibration(what);
                check(done_length.size() == 0, $sformatf("%s: one response to each packet", what));
            end

            // rst_n while a pattern runs
            own_banks(4'b1110);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_WRAP);
            reg_write(REG_TIMEOUT, 9);
            device_level[9] = LEVEL_HIGH;
            put(950, OP_LOOP, 1500);
            put(951, OP_ENDLOOP, 951, EH, EL);
            put(952, OP_NEXT);
            put(953, OP_HALT);
            put(954, OP_NEXT);
            own_banks(4'b1111);
            load(950, 5);
            own_banks(4'b1110);
            begin_pattern(950, 1'b1);
            wait_cycles(300);
            apply_rst_n(100.0);
            check(vec_out == IDLE_VECTOR && {stat_run, stat_fail, stat_err} == 3'b000,
                  $sformatf("right after rst_n: vec_out %h, stat %b%b%b", vec_out, stat_run, stat_fail, stat_err));
            poll_until_answered(REG_BANK_OWNER, got, status, value);
            check(got && (status == STATUS_OK) && (value == 32'hF),
                  $sformatf("first answer after rst_n: status %0d, BANK_OWNER %h (reset value F)", status, value));
            wait_calibration("after rst_n during a pattern");
            reg_check(REG_START_ADDR, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_TIMEOUT, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_FAIL_CTRL, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_ERROR_CODE, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_VECTOR_COUNT, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_LAST_ADDR, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_LOG_COUNT, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_MATCH_COUNT, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_FAIL_COUNT + 8'd9, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_STATUS, 32'h8, 32'hFFFF_FFFF, "reset values");
            reg_check(REG_REVISION, model.revision_expected(), 32'hFFFF_FFFF, "reset values");

            // banks keep their words through rst_n
            own_banks(4'b1110);
            run_pattern("pattern after rst_n", 950, 9000);
            check_pattern("pattern after rst_n");

            stale_fail_resets();
            stale_marker_resets();
        endtask

        // rst_n of 10 cycles, 300 cycles into a REPEAT that fails on every
        // channel. The board still returns 12'hFFF for the vectors of the
        // last P cycles before the reset, which the calibration after the
        // release must not take for its marker.
        task automatic stale_fail_resets();
            int    trips [$];
            string what;

            for (int channel = 0; channel < 12; channel++) begin
                device_level[channel] = LEVEL_LOW;
            end
            put_raw(960, OP_REPEAT, 2000, 4'd3, all_codes(EH));
            put_raw(961, OP_HALT, 0, 4'd4, all_codes(MK));
            put_raw(962, OP_NEXT, 0, 4'd5, all_codes(MK));
            own_banks(4'b1111);
            load(960, 3);
            trips = '{193, 159};
            foreach (trips[index]) begin
                what = $sformatf("rst_n 300 cycles into a failing REPEAT, P = %0d", trips[index]);
                clear_all();
                set_round_trip(trips[index], $sformatf("P = %0d before the failing REPEAT", trips[index]));
                own_banks(4'b1110);
                begin_pattern(960);
                wait_cycles(300);
                apply_rst_n(111.2);
                wait_calibration(what);
                reg_check(REG_ERROR_CODE, 0, 32'hF, what);
            end
        endtask

        // rst_n of 10 cycles 10 to 93 cycles after a CALIBRATE's marker left,
        // whose result returns after the release
        task automatic stale_marker_resets();
            int    offsets [$];
            string what;

            clear_all();
            set_round_trip(186, "P = 186 before the CALIBRATE");
            offsets = '{10, 37, 64, 93};
            foreach (offsets[index]) begin
                what = $sformatf("rst_n %0d cycles after a CALIBRATE's marker, P = 186", offsets[index]);
                markers_seen = 0;
                cal_expected = 1'b1;
                control(CONTROL_CALIBRATE);
                cal_request_cycle = packet_end_vcycle;
                while ((markers_seen == 0) && (vcycle < cal_request_cycle + CAL_LIMIT_CYCLES)) @(posedge vclk);
                check(markers_seen == 1, $sformatf("%s: marker of the CALIBRATE on vec_out", what));
                check_marker_wait(what);
                while (vcycle < marker_cycle + offsets[index]) @(posedge vclk);
                apply_rst_n(111.2);
                wait_calibration(what);
                reg_check(REG_ERROR_CODE, 0, 32'hF, what);
            end
        endtask

        // --------------------------------------------------------------------
        // Test: return clock phase, gap and calibration errors
        // --------------------------------------------------------------------
        task automatic build_pairing_program();
            bit [35:0] codes;
            for (int index = 0; index < 24; index++) begin
                codes = all_codes(MK);
                codes[3*(index % 12) +: 3] = (index % 3 == 0) ? EH : EL;
                put_raw(1100 + index, OP_NEXT, 0, 4'(1 + index % 14), codes);
            end
            put_raw(1124, OP_HALT, 0, 4'd5, all_codes(D1));
            put_raw(1125, OP_NEXT, 0, 4'd6, all_codes(D0));
        endtask

        // Stop ret_clk while a pattern runs
        function automatic void ret_gap_begin();
            gap_issued     = model.issued;
            gap_cycle      = vcycle;
            error_possible = 1'b1;
            ret_running    = 1'b0;
        endfunction

        // The half-full FIFO runs empty four words after ret_clk stops. With
        // its synchronizer and the vectors already past issue, the halt comes
        // well within 16 vectors.
        function automatic void check_gap_halt(string what);
            check(model.finished && (model.issued - gap_issued < 16),
                  $sformatf("%s: pattern halted %0d vectors after ret_clk stopped", what, model.issued - gap_issued));
        endfunction

        // ERROR_CODE, STATUS and stat_err while a return-path error holds
        task automatic check_return_error(input string what, input bit [3:0] code);
            bit [31:0] value;
            reg_check(REG_ERROR_CODE, 32'(code), 32'hF, what);
            reg_read(REG_STATUS, value);
            check(!value[STATUS_RUNNING] && value[STATUS_ERROR_BIT] && (stat_err === 1'b1),
                  $sformatf("%s: STATUS %h, stat_err %b (halted with the error held)", what, value, stat_err));
        endtask

        // CLEAR or START while a return-path error holds. The error is raised
        // again at once, so stat_err stays expected after the action.
        task automatic held_error_action(input bit [31:0] action);
            status_hold_until = NEVER;
            control(action);
            model.clear_counters();
            first_fail_cycle  = NEVER;
            error_possible    = 1'b1;
            status_hold_until = vcycle + 4;
        endtask

        task automatic test_phase();
            longint phases [$];
            int     latency_of [$];
            int     lowest;
            int     highest;
            bit [31:0] value;
            string  what;
            int     read_cycles;

            test_name = "phase";
            phases = '{period_ps - 1000, period_ps - 600, period_ps - 300, period_ps - 100, period_ps - 1, 0, 1, 100,
                       300, 1000, period_ps / 2};
            power_on(phases[0], 10);
            for (int channel = 0; channel < 12; channel++) begin
                device_level[channel] = LEVEL_LOW;
            end
            build_pairing_program();
            load(1100, 26);
            put(1200, OP_LOOP, 3000);
            put(1201, OP_ENDLOOP, 1201, EH, EL);
            put(1202, OP_NEXT);
            put(1203, OP_HALT);
            load(1200, 4);
            own_banks(4'b1110);

            foreach (phases[index]) begin
                what = $sformatf("phase %0d ps", phases[index]);
                if (index > 0) begin
                    ret_phase_ps = phases[index];
                    clear_results();
                    apply_rst_n(100.0 + 7.3 * real'(index % 4));
                    wait_calibration(what);
                    own_banks(4'b1110);
                end
                latency_of.push_back(return_latency);
                note($sformatf("%s: D = %0d, L = %0d", what, round_trip, return_latency));
                run_pattern(what, 1100, 400);
                check_pattern(what, 1'b1);
                check_record(0, 0, what);
                check_record(model.fails.size() - 1, model.fails.size() - 1, what);
            end
            lowest  = 99;
            highest = -1;
            foreach (latency_of[index]) begin
                if (latency_of[index] < lowest)  lowest  = latency_of[index];
                if (latency_of[index] > highest) highest = latency_of[index];
            end
            check(lowest != highest, $sformatf("phase sweep shows both return latencies (%0d to %0d)", lowest, highest));

            // extra ret_clk pulses overflow the return FIFO
            ret_phase_ps = 2000;
            clear_results();
            apply_rst_n(100.0);
            wait_calibration("before the extra ret_clk pulses");
            own_banks(4'b1110);
            begin_pattern(1200, 1'b1);
            wait_cycles(200);
            error_possible   = 1'b1;
            ret_extra_pulses = 8;
            wait_pattern_end("extra ret_clk pulses", 400);
            reg_read(REG_ERROR_CODE, value);
            check(value[3:0] == ERR_RETURN_FIFO, $sformatf("extra ret_clk pulses: ERROR_CODE %0d (RETURN_FIFO)", value[3:0]));
            check(stat_err === 1'b1, "extra ret_clk pulses set stat_err");
            check(model.issued < 500, $sformatf("extra ret_clk pulses halted the pattern after %0d vectors", model.issued));

            // long ret_clk gap: RETURN_FIFO first, then RETURN_CLOCK
            clear_results();
            apply_rst_n(100.0);
            wait_calibration("before the long ret_clk gap");
            own_banks(4'b1110);
            begin_pattern(1200, 1'b1);
            wait_cycles(200);
            ret_gap_begin();
            wait_cycles(8);
            reg_read(REG_ERROR_CODE, value);
            read_cycles = int'(vcycle - gap_cycle);
            check((value[3:0] == ERR_RETURN_FIFO) && (read_cycles < 64),
                  $sformatf("long ret_clk gap: ERROR_CODE %0d read %0d cycles into the gap (RETURN_FIFO before 64)",
                            value[3:0], read_cycles));
            while (vcycle < gap_cycle + 100) @(posedge vclk);
            ret_running = 1'b1;
            wait_pattern_end("long ret_clk gap", 400);
            check_gap_halt("long ret_clk gap");
            check_return_error("ret_clk gap of 100 cycles", ERR_RETURN_CLOCK);
            held_error_action(CONTROL_CLEAR);
            check_return_error("CLEAR after RETURN_CLOCK", ERR_RETURN_CLOCK);
            held_error_action(CONTROL_START);
            check_return_error("START after RETURN_CLOCK", ERR_RETURN_CLOCK);
            reg_check(REG_VECTOR_COUNT, 0, 32'hFFFF_FFFF, "START after RETURN_CLOCK halts at once");

            // short ret_clk gap: RETURN_FIFO, held through CLEAR and a shorter
            // gap than the clock-lost limit
            clear_results();
            apply_rst_n(100.0);
            wait_calibration("before the short ret_clk gap");
            own_banks(4'b1110);
            begin_pattern(1200, 1'b1);
            wait_cycles(200);
            ret_gap_begin();
            wait_cycles(6);
            ret_running = 1'b1;
            wait_pattern_end("short ret_clk gap", 400);
            check_gap_halt("short ret_clk gap");
            check_return_error("ret_clk gap of 6 cycles", ERR_RETURN_FIFO);
            held_error_action(CONTROL_CLEAR);
            check_return_error("CLEAR after RETURN_FIFO", ERR_RETURN_FIFO);
            ret_running = 1'b0;
            wait_cycles(56);
            ret_running = 1'b1;
            wait_cycles(100);
            check_return_error("ret_clk gap of 56 cycles while halted", ERR_RETURN_FIFO);

            // rst_n clears the return path
            clear_results();
            apply_rst_n(100.0);
            wait_calibration("after the ret_clk gaps");
            reg_check(REG_ERROR_CODE, 0, 32'hF, "rst_n after the ret_clk gaps");
            own_banks(4'b1110);
            run_pattern("pattern after the ret_clk gaps", 1100, 400);
            check_pattern("pattern after the ret_clk gaps");

            // rst_n released while ret_clk is stopped: the return FIFO cannot
            // start, so calibration and the clock-lost check wait for ret_clk
            clear_results();
            ret_running = 1'b0;
            apply_rst_n(100.0);
            wait_cycles(300);
            reg_read(REG_STATUS, value);
            check(!value[STATUS_CAL_DONE] && !value[STATUS_ERROR_BIT] && (stat_err === 1'b0) && (markers_seen == 0),
                  $sformatf("rst_n released without ret_clk: STATUS %h, stat_err %b, %0d marker(s) after 300 cycles", value,
                            stat_err, markers_seen));
            control(CONTROL_START, STATUS_REFUSED);

            // CALIBRATE with no result read
            markers_seen   = 0;
            error_possible = 1'b1;
            control(CONTROL_CALIBRATE);
            cal_request_cycle = packet_end_vcycle;
            check_calibration_error("CALIBRATE before ret_clk started");
            check(markers_seen == 0, $sformatf("CALIBRATE before ret_clk started: %0d marker(s)", markers_seen));
            clear_all();
            markers_seen = 0;
            cal_expected = 1'b1;
            ret_running  = 1'b1;
            wait_calibration("ret_clk started after rst_n");
            reg_check(REG_ERROR_CODE, 0, 32'hF, "ret_clk started after rst_n");
            own_banks(4'b1110);
            run_pattern("pattern after ret_clk started late", 1100, 400);
            check_pattern("pattern after ret_clk started late");

            // calibration with no marker result
            board_dead = 1'b1;
            cal_expected = 1'b1;
            markers_seen = 0;
            error_possible = 1'b1;
            control(CONTROL_CALIBRATE);
            cal_request_cycle = packet_end_vcycle;
            check_calibration_error("calibration with no marker result");
            check(markers_seen == 1, $sformatf("calibration with no marker result: %0d marker(s)", markers_seen));
            check_marker_wait("calibration with no marker result");
            board_dead = 1'b0;

            // calibration with D out of range
            clear_all();
            error_possible = 1'b1;
            board_round_trip = 236;
            clear_results();
            markers_seen = 0;
            control(CONTROL_CALIBRATE);
            cal_request_cycle = packet_end_vcycle;
            check_calibration_error("calibration with D above 239");
            check_marker_wait("calibration with D above 239");
            clear_all();
            set_round_trip(10, "calibration again");
            run_pattern("pattern after calibration errors", 1100, 400);
            check_pattern("pattern after calibration errors");

            noisy_calibration();
            stray_after_timeout();
            long_round_trip_resets();
            calibrate_with_start();
        endtask

        // A stray fail bit every 600 cycles never lets 1,023 results in a row
        // be zero, so no marker leaves and the request ends with CALIBRATION
        // 4,095 cycles after it.
        task automatic noisy_calibration();
            bit        got;
            bit [3:0]  status;
            bit [31:0] value;
            longint    last_clear;
            longint    error_seen;
            string     what;

            what = "calibration with a stray fail bit every 600 results";
            ret_noise_period = 600;
            markers_seen     = 0;
            cal_expected     = 1'b1;
            error_possible   = 1'b1;
            control(CONTROL_CALIBRATE);
            cal_request_cycle = packet_end_vcycle;

            // the last poll that found no error, and the first that found one
            last_clear = cal_request_cycle;
            error_seen = NEVER;
            while ((error_seen == NEVER) && (vcycle < cal_request_cycle + CAL_LIMIT_CYCLES)) begin
                reg_read_status(REG_STATUS, got, status, value);
                expect_true(got && (status == STATUS_OK), $sformatf("%s: STATUS poll answered %0d", what, status));
                if (value[STATUS_ERROR_BIT] || value[STATUS_CAL_DONE]) begin
                    error_seen = vcycle;
                end else begin
                    last_clear = packet_end_vcycle;
                end
            end
            check(!value[STATUS_CAL_DONE] && value[STATUS_ERROR_BIT] && (markers_seen == 0),
                  $sformatf("%s: STATUS %h, %0d marker(s)", what, value, markers_seen));
            check((error_seen - cal_request_cycle >= 4095) && (last_clear - cal_request_cycle <= 4095 + 40),
                  $sformatf("%s: error between %0d and %0d cycles after the request (4,095 and the host port's few)",
                            what, last_clear - cal_request_cycle, error_seen - cal_request_cycle));
            reg_check(REG_ERROR_CODE, ERR_CALIBRATION, 32'hF, what);
            control(CONTROL_START, STATUS_REFUSED);
            ret_noise_period = 0;
            clear_all();
            set_round_trip(10, "calibration after the stray fail bits");
        endtask

        // A marker result 254 cycles after the marker raises CALIBRATION and
        // leaves the round-trip count at its limit. The next calibration, with
        // one stray fail bit in its quiet wait at an even and then an odd
        // offset, must succeed with no error.
        task automatic stray_after_timeout();
            string what;

            for (int offset = 0; offset < 2; offset++) begin
                what = $sformatf("calibration with one stray fail bit %0d cycles after one with D = 254", 300 + offset);
                board_round_trip = 254 - return_latency;
                clear_results();
                cal_expected   = 1'b1;
                markers_seen   = 0;
                error_possible = 1'b1;
                control(CONTROL_CALIBRATE);
                cal_request_cycle = packet_end_vcycle;
                check_calibration_error($sformatf("%s: first calibration", what));
                board_round_trip = 10;
                clear_results();
                clear_all();
                markers_seen = 0;
                control(CONTROL_CALIBRATE);
                cal_request_cycle = packet_end_vcycle;
                ret_stray_cycle   = cal_request_cycle + 300 + offset;
                wait_calibration(what);
                reg_check(REG_ERROR_CODE, 0, 32'hF, what);
                ret_stray_cycle = -1;
            end
        endtask

        // A board round trip above the measurable range fails every
        // calibration. CALIBRATE with CLEAR, written until it is taken, is
        // taken while the first marker's result is still in flight.
        task automatic long_round_trip_resets();
            bit        got;
            bit [3:0]  status;
            bit [31:0] value;
            int        trips [$];
            int        attempts;
            string     what;

            trips = '{301, 313};
            foreach (trips[index]) begin
                what = $sformatf("CALIBRATE|CLEAR after the calibration that follows rst_n, P = %0d", trips[index]);
                board_round_trip = trips[index];
                clear_results();
                apply_rst_n(100.0);
                error_possible = 1'b1;
                poll_until_answered(REG_ID, got, status, value);
                attempts = 0;
                do begin
                    control_answer(CONTROL_CALIBRATE | CONTROL_CLEAR, status);
                    attempts++;
                end while ((status == STATUS_REFUSED) && (attempts < 200));
                check(status == STATUS_OK, $sformatf("%s: taken at attempt %0d, answered %0d", what, attempts, status));
                cal_request_cycle = packet_end_vcycle;
                markers_seen      = 0;
                error_possible    = 1'b1;
                check_calibration_error(what);
                check_marker_wait(what);
            end
            clear_all();
            set_round_trip(10, "calibration after the long round trips");
        endtask

        // CONTROL = CALIBRATE|START once the round trip has grown is refused
        // with nothing done: in the order of the actions, START finds
        // CAL_DONE cleared by CALIBRATE.
        task automatic calibrate_with_start();
            bit [31:0] value;
            int        old_trip;
            string     what;

            what = "CALIBRATE|START after the round trip grew";
            set_round_trip(23, "round trip before it grows");
            old_trip = round_trip;
            for (int address = 'h199A; address < 'h199A + 200; address++) begin
                put(address, OP_NEXT, 0, (address == 'h199F) ? EH : EL);
            end
            put('h199A + 200, OP_HALT);
            put('h199A + 201, OP_NEXT);
            device_level[8] = LEVEL_LOW;
            own_banks(4'b1111);
            load('h199A, 202);
            own_banks(4'b0111);
            reg_write(REG_START_ADDR, 'h199A);

            board_round_trip = 23 + 21;
            clear_results();
            markers_seen = 0;
            cal_expected = 1'b0;
            control(CONTROL_CALIBRATE | CONTROL_START, STATUS_REFUSED);
            wait_cycles(600);
            check(markers_seen == 0, $sformatf("%s: %0d marker(s) on vec_out", what, markers_seen));
            reg_check(REG_VECTOR_COUNT, 0, 32'hFFFF_FFFF, what);
            reg_check(REG_LOG_COUNT, 0, 32'h3FF, what);
            reg_check(REG_ROUND_TRIP, 32'(old_trip), 32'hFF, what);
            reg_check(REG_STATUS, 32'h8, 32'h7FF, what);

            // CALIBRATE alone, with START refused until CAL_DONE
            cal_expected = 1'b1;
            control(CONTROL_CALIBRATE);
            cal_request_cycle = packet_end_vcycle;
            control(CONTROL_START, STATUS_REFUSED);
            reg_read(REG_STATUS, value);
            check(!value[STATUS_CAL_DONE], $sformatf("STATUS right after CALIBRATE: %h (CAL_DONE clear)", value));
            wait_calibration("round trip grown by 21 cycles");
            check(round_trip == old_trip + 21, $sformatf("ROUND_TRIP grew from %0d to %0d (21 expected)", old_trip,
                                                         round_trip));
            run_pattern("pattern after the round trip grew", 'h199A, 2000);
            check_pattern("pattern after the round trip grew");
            check_record(0, 0, "pattern after the round trip grew");
        endtask

        // --------------------------------------------------------------------
        // Test: random programs
        // --------------------------------------------------------------------
        // xorshift, so that the programs do not depend on the simulator's seed
        function automatic int pick(int count);
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            return int'(random_state % count);
        endfunction

        function automatic bit [2:0] random_code();
            case (pick(5))
                0:       return EL;
                1:       return EH;
                2:       return EZ;
                default: return MK;
            endcase
        endfunction

        function automatic void put_random(int address, bit [3:0] opcode, int operand);
            put(address, opcode, operand, random_code(), random_code(), random_code(), random_code());
        endfunction

        // a delay slot holds NEXT or a short REPEAT
        function automatic void put_slot(int address);
            if (pick(4) == 0) begin
                put_random(address, OP_REPEAT, 1 + pick(3));
            end else begin
                put_random(address, OP_NEXT, 0);
            end
        endfunction

        function automatic void emit_random(bit [3:0] opcode, int operand);
            put_random(gen_address, opcode, operand);
            gen_address++;
        endfunction

        // Trigger, match block of three to six vectors, and the timeout path,
        // both ways joining at the next free address
        function automatic void gen_match_block();
            int start;
            int size;
            int join_address;
            int kind;
            put_trigger(gen_address);
            gen_address++;
            start        = gen_address;
            size         = 3 + pick(4);
            join_address = start + size + 2;
            for (int index = 0; index < size; index++) begin
                kind = (pick(3) == 0) ? KIND_R : ((pick(4) == 0) ? KIND_D : KIND_F);
                if (index == 0) begin
                    put_kind(start, OP_MSTART, join_address, kind);
                end else if (index == size - 2) begin
                    put_kind(start + index, OP_MATCH, start, kind);
                end else if ((index < size - 2) && (pick(5) == 0)) begin
                    put_kind(start + index, OP_REPEAT, 1 + pick(3), kind);
                end else begin
                    put_kind(start + index, OP_NEXT, 0, kind);
                end
            end
            put(start + size, OP_JUMP, join_address);
            put_slot(start + size + 1);
            gen_address = join_address;
        endfunction

        // Legal code only: loops and calls at most two deep, counted across
        // calls, and a fresh subroutine for each call.
        function automatic void gen_items(int budget, int loop_depth, int call_depth);
            int choice;
            int start;
            int body;
            int skip;
            int saved;
            while (budget > 0) begin
                choice = pick(100);
                if (choice < 35) begin
                    emit_random(OP_NEXT, 0);
                    budget--;
                end else if (choice < 45) begin
                    emit_random(OP_REPEAT, pick(6));
                    budget--;
                end else if ((choice < 57) && (loop_depth < 2)) begin
                    emit_random(OP_LOOP, pick(4));
                    body = gen_address;
                    gen_items(2 + pick(4), loop_depth + 1, call_depth);
                    emit_random(OP_ENDLOOP, body);
                    put_slot(gen_address);
                    gen_address++;
                    budget -= 4;
                end else if ((choice < 67) && (call_depth < 2)) begin
                    emit_random(OP_CALL, sub_address);
                    put_slot(gen_address);
                    gen_address++;
                    saved       = gen_address;
                    start       = sub_address;
                    gen_address = sub_address;
                    sub_address = sub_address + 160;
                    gen_items(2 + pick(4), loop_depth, call_depth + 1);
                    emit_random(OP_RETURN, 0);
                    put_slot(gen_address);
                    gen_address++;
                    load_first.push_back(start);
                    load_last.push_back(gen_address);
                    gen_address = saved;
                    budget -= 3;
                end else if (choice < 75) begin
                    skip = 1 + pick(3);
                    emit_random(OP_JUMP, gen_address + 2 + skip);
                    put_slot(gen_address);
                    gen_address++;
                    for (int index = 0; index < skip; index++) begin
                        emit_random(OP_HALT, 0);
                    end
                    budget -= 2;
                end else if (choice < 90) begin
                    gen_match_block();
                    budget -= 4;
                end else begin
                    emit_random(OP_NEXT, 0);
                    budget--;
                end
            end
        endfunction

        task automatic random_program(input int number);
            int    base;
            int    cycles;
            int    round_trips [$];
            bit [31:0] fail_ctrl;
            string what;

            base        = 2048 * pick(4) + 8 * pick(32);
            gen_address = base;
            sub_address = base + 700;
            load_first.delete();
            load_last.delete();
            gen_items(22, 0, 0);
            emit_random(OP_HALT, 0);
            emit_random(OP_NEXT, 0);
            load_first.push_back(base);
            load_last.push_back(gen_address);

            own_banks(4'b1111);
            foreach (load_first[index]) begin
                load(load_first[index], load_last[index] - load_first[index]);
            end
            own_banks(4'b0000);

            device_level[8]  = LEVEL_HIGH;
            device_level[9]  = LEVEL_HIGH;
            device_level[10] = 2'(pick(3));
            device_level[11] = LEVEL_LOW;
            ready_delays.delete();
            for (int index = 0; index < 16; index++) begin
                ready_delays.push_back((pick(4) == 0) ? -1 : pick(40));
            end
            ready_delay_next = 0;
            reg_write(REG_TIMEOUT, 32'(1 + pick(6)));
            fail_ctrl = 32'(pick(4));
            reg_write(REG_FAIL_CTRL, fail_ctrl);

            round_trips = '{4, 10, 23, window_entries - 1, window_entries + 2, window_entries + 15};
            cycles = round_trips[pick(round_trips.size())];
            if (cycles != board_round_trip) begin
                set_round_trip(cycles, $sformatf("random program %0d", number));
            end

            what = $sformatf("random program %0d at %0d, P = %0d, FAIL_CTRL %0d", number, base, cycles, fail_ctrl);
            run_pattern(what, base, 30000);
            check(model.final_error == ERR_NONE, $sformatf("%s: %0d vectors, %0d decisions, %0d fails, no error",
                                                           what, model.issued, model.decisions, model.fails.size()));
            if (model.repeats_cut != 0) begin
                note($sformatf("%s: %0d REPEAT cut short by a branch in the run-ahead", what, model.repeats_cut));
            end
            check_pattern(what, 1'b1);
            if ((model.fails.size() > 0) && (model.fails.size() <= LOG_DEPTH)) begin
                check_record(0, 0, what);
                check_record(model.fails.size() - 1, model.fails.size() - 1, what);
            end
        endtask

        task automatic test_random();
            int programs;
            test_name    = "random";
            random_state = 32'h2545_F491;
            programs     = 8;
            void'($value$plusargs("seed=%d", random_state));
            power_on(2000, 10);
            for (int number = 0; number < programs; number++) begin
                random_program(number);
            end
        endtask

        // --------------------------------------------------------------------
        // Test: peak-load workload
        // --------------------------------------------------------------------
        // Alternating codes: even positions expect low on even channels and high
        // on odd ones, odd positions the reverse, timing sets 5 and 10.
        function automatic bit [35:0] alternating_codes(int position);
            bit [35:0] codes;
            for (int channel = 0; channel < 12; channel++) begin
                codes[3*channel +: 3] = (((channel + position) % 2) == 0) ? EL : EH;
            end
            return codes;
        endfunction

        task automatic build_workload(input int start, input int target);
            put_raw(start, OP_NEXT, 0, 4'd10, alternating_codes(1) & ~(36'h7 << 30) | (36'(D1) << 30));
            for (int index = 0; index < 50; index++) begin
                put_raw(start + 1 + index, (index == 0) ? OP_MSTART : (index == 48) ? OP_MATCH : OP_NEXT,
                        (index == 0) ? target : (index == 48) ? start + 1 : 0, (index % 2 == 0) ? 4'd5 : 4'd10,
                        alternating_codes(index));
            end
            put_raw(start + 51, OP_NEXT, 0, 4'd5, alternating_codes(0));
        endtask

        task automatic test_workload();
            int     first;
            int     last;
            real    rate;
            real    figure;
            int     loaded;
            longint load_start_ps;
            longint load_end_ps;
            longint peak_start_ps;
            longint peak_end_ps;

            test_name = "workload";
            power_on(2000, 10);
            set_round_trip(window_entries, "workload round trip");

            // device: channel 0 floats until ready, then drives low
            for (int channel = 0; channel < 12; channel++) begin
                device_level[channel] = (channel % 2 == 0) ? LEVEL_LOW : LEVEL_HIGH;
            end
            device_level[0] = LEVEL_OFF;
            ready_channel   = 0;
            ready_level     = LEVEL_LOW;
            trigger_channel = 10;
            ready_delays    = '{400};

            put(10, OP_LOOP, 6);
            build_workload(11, 63);
            build_workload(63, 115);
            put(115, OP_ENDLOOP, 11);
            put_raw(116, OP_NEXT, 0, 4'd10, alternating_codes(1));
            put(117, OP_HALT);
            put(118, OP_NEXT);
            load(10, 109);
            for (int address = 2048; address < 2048 + 256; address++) begin
                put_raw(address, OP_NEXT, 0, 4'(address % 15), alternating_codes(address));
            end
            own_banks(4'b1110);
            reg_write(REG_TIMEOUT, 0);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_WRAP | FAIL_CTRL_LOG_MATCH);

            // One LOAD packet of 256 words outlasts the pattern, so the bank
            // load runs through the whole peak window.
            begin_pattern(10);
            load_start_ps = time_ps();
            load(2048, 256);
            load_end_ps = time_ps();
            wait_pattern_end("workload", 20000);

            // peak window: first vector on vec_out to the end of the last one's cycle
            peak_start_ps = edge0_ps + first_issue_cycle * period_ps;
            peak_end_ps   = edge0_ps + (last_issue_cycle + 1) * period_ps;
            $display("FIGURE peak_start_ns %0.3f", real'(peak_start_ps) / 1000.0);
            $display("FIGURE peak_end_ns %0.3f", real'(peak_end_ps) / 1000.0);
            check(last_issue_cycle - first_issue_cycle + 1 == longint'(model.issued),
                  $sformatf("workload: %0d vectors in the %0d cycles of the peak window", model.issued,
                            last_issue_cycle - first_issue_cycle + 1));
            check((load_start_ps - peak_start_ps < 1000000) && (load_end_ps > peak_end_ps),
                  $sformatf("workload: bank load from %0.3f to %0.3f ns covers the peak window, %0.3f to %0.3f ns",
                            real'(load_start_ps) / 1000.0, real'(load_end_ps) / 1000.0, real'(peak_start_ps) / 1000.0,
                            real'(peak_end_ps) / 1000.0));
            check(model.match_total == 12, $sformatf("workload: %0d match-loop branches", model.match_total));
            check(latency_max <= 8, $sformatf("workload: R0 to pins %0d to %0d cycles", latency_min, latency_max));
            check_pattern("workload", 1'b1);

            // sustained part: all but the first and last 200 vectors
            first  = 200;
            last   = model.issued - 200;
            rate   = issue_rate(first, last);
            figure = rate * 1000.0 / period_ns;
            $display("FIGURE mvectors_per_s %0.3f", figure);
            check(figure >= 90.0, $sformatf("workload: %0.3f Mvectors/s over %0d vectors at P = %0d (at least 90)",
                                            figure, last - first, board_round_trip));
            note($sformatf("workload: %0d fails logged or counted, LOG_COUNT saturates at 1023", model.fails.size()));
        endtask

        // --------------------------------------------------------------------
        // Test: halt on first fail
        // --------------------------------------------------------------------
        // Straight program: passing words, words whose channel 9 is stuck
        // failing, then HALT. START_ADDR sets how many pass first.
        task automatic build_stuck_program();
            for (int index = 0; index < STUCK_PASS_WORDS; index++) begin
                put(STUCK_FAIL_START - STUCK_PASS_WORDS + index, OP_NEXT, 0, EH, MK);
            end
            for (int index = 0; index < STUCK_FAIL_WORDS; index++) begin
                put(STUCK_FAIL_START + index, OP_NEXT, 0, EH, EL);
            end
            put(STUCK_FAIL_START + STUCK_FAIL_WORDS, OP_HALT, 0, EH, MK);
            put(STUCK_FAIL_START + STUCK_FAIL_WORDS + 1, OP_NEXT);
        endtask

        // Drive-only prefix, then a 16-vector match block with one failing
        // vector; the timeout path and the match target both HALT.
        task automatic build_sweep_block();
            bit [3:0] opcode;
            for (int index = 0; index < SWEEP_PREFIX; index++) begin
                put(SWEEP_BLOCK - SWEEP_PREFIX + index, OP_NEXT);
            end
            put_kind(SWEEP_BLOCK, OP_MSTART, SWEEP_BLOCK + 20, KIND_D);
            for (int index = 1; index < SWEEP_BLOCK_SIZE; index++) begin
                opcode = (index == SWEEP_BLOCK_SIZE - 2) ? OP_MATCH : OP_NEXT;
                put_kind(SWEEP_BLOCK + index, opcode, (opcode == OP_MATCH) ? SWEEP_BLOCK : 0,
                         (index == SWEEP_BLOCK_FAIL) ? KIND_F : KIND_D);
            end
            put(SWEEP_BLOCK + SWEEP_BLOCK_SIZE, OP_HALT);
            put(SWEEP_BLOCK + SWEEP_BLOCK_SIZE + 1, OP_NEXT);
            put(SWEEP_BLOCK + 20, OP_HALT);
            put(SWEEP_BLOCK + 21, OP_NEXT);
        endtask

        // Four-vector block whose slot vector fails; with TIMEOUT = 1 its
        // first result both halts and times the loop out.
        task automatic build_decide_block();
            put_kind(DECIDE_BLOCK, OP_MSTART, DECIDE_BLOCK + 10, KIND_D);
            put_kind(DECIDE_BLOCK + 1, OP_NEXT, 0, KIND_D);
            put_kind(DECIDE_BLOCK + 2, OP_MATCH, DECIDE_BLOCK, KIND_D);
            put_kind(DECIDE_BLOCK + 3, OP_NEXT, 0, KIND_F);
            put(DECIDE_BLOCK + 4, OP_NEXT);
            put(DECIDE_BLOCK + 5, OP_HALT);
            put(DECIDE_BLOCK + 6, OP_NEXT);
            put(DECIDE_BLOCK + 10, OP_NEXT);
            put(DECIDE_BLOCK + 11, OP_HALT);
            put(DECIDE_BLOCK + 12, OP_NEXT);
        endtask

        // one word of the stuck program replaced and loaded
        task automatic patch_word(input int address, input bit [3:0] opcode, input bit [2:0] code9);
            put(address, opcode, 0, EH, code9);
            own_banks(4'b1111);
            load(address, 1);
            own_banks(4'b1011);
        endtask

        task automatic wait_finished(input int limit);
            int waited;
            waited = 0;
            while (!model.finished && !pattern_broken && (waited < limit)) begin
                @(posedge vclk);
                waited++;
            end
        endtask

        // Registers after a halt against figures from the halt point
        task automatic check_halt_figures(input string what, input int count, input int last_address, input int fails,
                                          input bit [31:0] match_count = 0);
            $display("EXPECT %s: VECTOR_COUNT %0d, LAST_ADDR %0d, FAIL_COUNT_9 %0d, LOG_COUNT %0d", what, count,
                     last_address, fails, fails);
            reg_check(REG_VECTOR_COUNT, 32'(count), 32'hFFFF_FFFF, what);
            reg_check(REG_LAST_ADDR, 32'(last_address), 32'h1FFF, what);
            reg_check(REG_FAIL_COUNT + 8'd9, 32'(fails), 32'hFF_FFFF, what);
            reg_check(REG_LOG_COUNT, 32'(fails), 32'h3FF, what);
            reg_check(REG_MATCH_COUNT, match_count, 32'hFFFF_FFFF, what);
            reg_check(REG_STATUS, 32'h0000_0208, 32'h0000_020F, $sformatf("%s, FAIL_SEEN set, RUNNING and WINDOW_BUSY clear",
                                                                       what));
        endtask

        // Halt point at one round trip, the pattern run first with
        // HALT_ON_FAIL clear
        task automatic halt_point_case(input int wanted);
            longint    schedule [$];
            int        first;
            int        last;
            longint    target;
            bit        found;
            bit        same;
            bit [31:0] value;
            string     gaps;
            string     what;

            set_round_trip(wanted - return_latency, $sformatf("D = %0d", wanted));
            check(round_trip == wanted, $sformatf("ROUND_TRIP %0d for the halt at D = %0d", round_trip, wanted));

            // HALT_ON_FAIL clear: the whole pattern, and its issue schedule
            what = $sformatf("D = %0d, HALT_ON_FAIL clear", round_trip);
            reg_write(REG_FAIL_CTRL, 0);
            run_pattern(what, STUCK_FAIL_START - STUCK_PASS_WORDS, 4000);
            check_pattern(what, 1'b1);
            check(!model.was_cut && !model.halted, $sformatf("%s: ran to its HALT", what));
            check_halt_figures(what, STUCK_PASS_WORDS + STUCK_FAIL_WORDS + 1, STUCK_FAIL_START + STUCK_FAIL_WORDS,
                               STUCK_FAIL_WORDS);
            gaps = "";
            for (int index = 0; index < model.issued; index++) begin
                schedule.push_back(cycle_of(index) - cycle_of(0));
                if ((index > 0) && (schedule[index] - schedule[index - 1] > 1)) begin
                    gaps = {gaps, $sformatf(" %0d to %0d", schedule[index - 1] + 1, schedule[index] - 1)};
                end
            end
            if (throttled) begin
                note($sformatf("D = %0d: no issue at O edges%s after the first vector's", round_trip, gaps));
            end

            // Failing vector: five vectors in unthrottled, else the first
            // whose O edge + D + 3 falls where the throttle issues nothing.
            first = 5;
            if (throttled) begin
                found = 1'b0;
                for (int index = 5; (index < STUCK_PASS_WORDS) && !found; index++) begin
                    target = schedule[index] + round_trip + 3;
                    found  = 1'b1;
                    foreach (schedule[slot]) begin
                        if (schedule[slot] == target) found = 1'b0;
                    end
                    if (found) first = index;
                end
                check(found, $sformatf("D = %0d: a failing vector whose halt edge falls in a throttle gap", round_trip));
            end
            target = schedule[first] + round_trip + 3;
            last   = -1;
            foreach (schedule[slot]) begin
                if ((last < 0) && (schedule[slot] >= target)) last = slot;
            end
            if (!throttled) begin
                check(last == first + round_trip + 3, $sformatf("D = %0d: one vector per cycle, last issue %0d after the fail",
                                                                round_trip, last - first));
            end
            note($sformatf("D = %0d: fail at vector %0d (O edge +%0d), STOP register at R1 = O + %0d, last vector %0d at O edge +%0d",
                           round_trip, first, schedule[first], round_trip + 1, last, schedule[last]));

            // HALT_ON_FAIL set
            what = $sformatf("D = %0d, stuck channel, HALT_ON_FAIL set", round_trip);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);
            begin_pattern(STUCK_FAIL_START - first);
            wait_finished(4000);
            if (round_trip >= 40) begin
                reg_read(REG_STATUS, value);
                check(!value[STATUS_RUNNING] && value[STATUS_WINDOW_BUSY] && value[STATUS_FAIL_SEEN],
                      $sformatf("%s: STATUS %h right after the halt (RUNNING clear, WINDOW_BUSY and FAIL_SEEN set)", what, value));
            end
            wait_cycles(round_trip + 12);
            check(model.finished && model.halted && !pattern_broken,
                  $sformatf("%s: halted after %0d vectors", what, model.issued));
            same = (model.issued == last + 1);
            for (int index = 0; (index < model.issued) && (index <= last); index++) begin
                if (cycle_of(index) - cycle_of(0) != schedule[index]) same = 1'b0;
            end
            check(same, $sformatf("%s: issue cycles as in the unhalted run up to the last vector", what));
            check_pattern(what, 1'b1);
            check_halt_figures(what, last + 1, STUCK_FAIL_START - first + last, last + 1 - first);
        endtask

        task automatic level_start(input string what, input bit cut);
            bit [31:0] value;
            reg_write(REG_FAIL_CTRL, 0);
            begin_pattern(LEVEL_PROGRAM, cut);
            while ((first_fail_cycle == NEVER) && !model.finished) @(posedge vclk);
            wait_cycles(round_trip + 8);
            reg_read(REG_STATUS, value);
            check(value[STATUS_RUNNING] && value[STATUS_FAIL_SEEN], $sformatf("%s: STATUS %h before the write", what, value));
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);
        endtask

        // The event, not the level; then CLEAR arms it again
        task automatic halt_level();
            int        count;
            longint    halt_o;
            bit [31:0] value;
            string     what;

            what = "HALT_ON_FAIL set while FAIL_SEEN is set";
            level_start(what, 1'b0);
            wait_pattern_end(what, 4000);
            check(!model.was_cut && !model.halted && (model.issued == 3 * LEVEL_PASSES + 2),
                  $sformatf("%s: ran to its HALT, %0d vectors", what, model.issued));
            check_pattern(what, 1'b1);

            // CLEAR during the fails: the first fail after it halts
            what = "CLEAR with HALT_ON_FAIL set during fails";
            level_start(what, 1'b1);
            wait_cycles(40);
            status_hold_until = NEVER;
            control(CONTROL_CLEAR);
            wait_pattern_end(what, 4000);
            count  = model.issued;
            halt_o = cycle_of(count - 1) - round_trip - 3;
            check(model.was_cut && (count < 3 * LEVEL_PASSES) && (cycle_of(count - 1 - round_trip - 3) == halt_o),
                  $sformatf("%s: halted after %0d vectors, %0d after the vector that halts", what, count, round_trip + 3));
            reg_check(REG_VECTOR_COUNT, 32'(count), 32'hFFFF_FFFF, what);
            reg_check(REG_FAIL_COUNT + 8'd9, 32'(round_trip + 4), 32'hFF_FFFF, $sformatf("%s, fails from the halting one on", what));
            reg_check(REG_LOG_COUNT, 32'(round_trip + 4), 32'h3FF, what);
            reg_check(REG_STATUS, 32'h0000_0208, 32'h0000_020F, what);
        endtask

        // HALT word, word errors and a match-loop decision at the halt
        task automatic halt_meetings();
            int    base;
            string what;
            base = STUCK_FAIL_START - 5;
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);

            what = "HALT word in C when the halt's STOP is seen";
            patch_word(STUCK_FAIL_START + round_trip + 4, OP_HALT, EL);
            run_pattern(what, base, 2000);
            check_pattern(what, 1'b1);
            check_halt_figures(what, 5 + round_trip + 4, STUCK_FAIL_START + round_trip + 3, round_trip + 4);
            patch_word(STUCK_FAIL_START + round_trip + 4, OP_NEXT, EL);

            what = "HALT word in M when the halt's STOP is seen";
            patch_word(STUCK_FAIL_START + round_trip + 3, OP_HALT, EL);
            run_pattern(what, base, 2000);
            check_pattern(what, 1'b1);
            check_halt_figures(what, 5 + round_trip + 4, STUCK_FAIL_START + round_trip + 3, round_trip + 4);
            patch_word(STUCK_FAIL_START + round_trip + 3, OP_NEXT, EL);

            what = "illegal opcode in C when the halt's STOP is seen";
            patch_word(STUCK_FAIL_START + round_trip + 4, 4'hB, EL);
            run_pattern(what, base, 2000);
            check(model.final_error == ERR_NONE, $sformatf("%s: model raises no error", what));
            check_pattern(what, 1'b1);
            check_halt_figures(what, 5 + round_trip + 4, STUCK_FAIL_START + round_trip + 3, round_trip + 4);
            reg_check(REG_ERROR_CODE, ERR_NONE, 32'hF, what);
            patch_word(STUCK_FAIL_START + round_trip + 4, OP_NEXT, EL);

            what = "illegal opcode one vector earlier";
            patch_word(STUCK_FAIL_START + round_trip + 3, 4'hB, EL);
            run_pattern(what, base, 2000);
            check(model.final_error == ERR_ILLEGAL_OPCODE, $sformatf("%s: model raises ILLEGAL_OPCODE", what));
            check_pattern(what, 1'b1);
            reg_check(REG_VECTOR_COUNT, 32'(5 + round_trip + 3), 32'hFFFF_FFFF, what);
            reg_check(REG_LAST_ADDR, 32'(STUCK_FAIL_START + round_trip + 2), 32'h1FFF, what);
            reg_check(REG_ERROR_CODE, ERR_ILLEGAL_OPCODE, 32'hF, what);
            patch_word(STUCK_FAIL_START + round_trip + 3, OP_NEXT, EL);
            clear_all();

            // the halt wins over the branch of the timeout that the same result decides
            what = "failing slot result that halts and times the loop out";
            reg_write(REG_TIMEOUT, 1);
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_LOG_MATCH | FAIL_CTRL_HALT);
            run_pattern(what, DECIDE_BLOCK, 2000);
            check(branches_taken == 0, $sformatf("%s: %0d branches taken", what, branches_taken));
            check_pattern(what, 1'b1);
            check_halt_figures(what, round_trip + 7, DECIDE_BLOCK + ((round_trip + 6) % 4), 1, 32'h0001_0000);
            reg_check(REG_STATUS, 32'h0000_0400, 32'h0000_0400, $sformatf("%s, MATCH_TIMEOUT", what));

            what = "same loop with HALT_ON_FAIL clear";
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_LOG_MATCH);
            run_pattern(what, DECIDE_BLOCK, 2000);
            check((branches_taken == 1) && (model.last_addr == DECIDE_BLOCK + 5),
                  $sformatf("%s: %0d branch to the timeout path, ends at %0d", what, branches_taken, model.last_addr));
            check_pattern(what, 1'b1);
            reg_write(REG_TIMEOUT, 0);
        endtask

        // CONTROL.STOP stepped across R1 of the first fail
        task automatic halt_stop_sweep();
            longint stop_edge [$];
            longint fail_edge [$];
            longint last_edge [$];
            longint reference [$];
            longint shift;
            longint wanted;
            longint distance;
            int     first;
            string  order;
            string  what;

            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);
            align_packets = 1'b1;
            for (int step = -1; step <= 8; step++) begin
                if (step < 0) begin
                    first = STUCK_PASS_WORDS;
                end else begin
                    first = int'(shift) - round_trip - 1 + (step - 4);
                end
                what = $sformatf("STOP against the halt, fail at vector %0d", first);
                begin_pattern(STUCK_FAIL_START - first, 1'b1);
                control(CONTROL_STOP);
                reference.push_back(packet_end_vcycle);
                wait_pattern_end(what, 2000);
                check_pattern(what, 1'b1);
                last_edge.push_back(cycle_of(model.issued - 1));
                fail_edge.push_back((model.issued > first) ? cycle_of(first) : NEVER);
                if (step < 0) begin
                    // the STOP's own register edge, from a pattern whose fail comes late
                    stop_latency = last_edge[0] - 2 - reference[0];
                    shift        = stop_latency + reference[0] - first_issue_cycle;
                    check(last_edge[0] + 1 < fail_edge[0] + round_trip + 3,
                          $sformatf("STOP alone: register set on the edge %0d cycles after the write's last nibble",
                                    stop_latency));
                end
            end
            for (int index = 1; index < last_edge.size(); index++) begin
                wanted = reference[index] + stop_latency + 2;
                if (fail_edge[index] + round_trip + 3 < wanted) wanted = fail_edge[index] + round_trip + 3;
                distance = reference[index] + stop_latency - fail_edge[index] - round_trip - 1;
                if (distance == 0) begin
                    order = "same edge";
                end else if (distance < 0) begin
                    order = "STOP first";
                end else begin
                    order = "halt first";
                end
                check(last_edge[index] == wanted,
                      $sformatf("STOP register at R1 %s of the fail: last vector at O edge %0d, expected %0d (%s)",
                                signed_text(distance), last_edge[index], wanted, order));
            end
            align_packets = 1'b0;
        endtask

        // CLEAR stepped across the compare cycle of the first fail
        task automatic halt_clear_sweep();
            longint reference;
            longint fail_o;
            longint last_o;
            longint shift;
            longint landing [$];
            int     first;
            int     fails;
            int     lost;
            bit [31:0] value;
            bit        consistent;
            string  what;

            model_fail_ctrl    = 1'b0;
            model.halt_on_fail = 1'b0;
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);
            align_packets = 1'b1;
            for (int step = -1; step <= 9; step++) begin
                first = (step < 0) ? STUCK_PASS_WORDS : int'(shift) - round_trip + (step - 5);
                what  = $sformatf("CLEAR against the first fail, fail at vector %0d", first);
                begin_pattern(STUCK_FAIL_START - first, 1'b1);
                status_hold_until = NEVER;
                control(CONTROL_CLEAR);
                reference = packet_end_vcycle;
                if (step < 0) begin
                    shift = reference - first_issue_cycle + stop_latency;
                end
                wait_pattern_end(what, 2000);
                fail_o = cycle_of(first);
                last_o = cycle_of(model.issued - 1);
                reg_read(REG_FAIL_COUNT + 8'd9, value);
                fails = int'(value[23:0]);
                lost  = model.issued - first - fails;
                reg_check(REG_LOG_COUNT, 32'(fails), 32'h3FF, what);
                reg_check(REG_VECTOR_COUNT, 32'(model.issued), 32'hFFFF_FFFF, what);
                reg_check(REG_STATUS, 32'h0000_0208, 32'h0000_020F, what);
                check((lost >= 0) && (last_o == fail_o + round_trip + ((lost == 1) ? 4 : 3)),
                      $sformatf("%s: %0d fail(s) lost to CLEAR, last vector %0d cycles after the first fail (expected %0d)",
                                what, lost, last_o - fail_o, round_trip + ((lost == 1) ? 4 : 3)));
                if (lost >= 1) begin
                    landing.push_back(fail_o + round_trip + lost - 1 - reference);
                    note($sformatf("%s: CLEAR in the compare cycle of R0 %s of the first fail", what,
                                   signed_text(lost - 1)));
                end else begin
                    note($sformatf("%s: CLEAR before the first fail's compare", what));
                end
            end
            consistent = (landing.size() > 1);
            foreach (landing[index]) begin
                if (landing[index] != landing[0]) consistent = 1'b0;
            end
            check(consistent, $sformatf("CLEAR sweep: CLEAR in the cycle after the edge %0d cycles after the write (%0d trials)",
                                        (landing.size() != 0) ? landing[0] : 0, landing.size()));
            align_packets   = 1'b0;
            model_fail_ctrl = 1'b1;
            reg_write(REG_FAIL_CTRL, 0);
            clear_all();
        endtask

        // One pattern with a FAIL_CTRL write while the block runs
        task automatic fail_ctrl_trial(input int prefix, input bit [31:0] old_value, input bit [31:0] new_value,
                                       output longint reference, output int fails, output int logged, output bit cut);
            bit [31:0] value;
            string     what;
            what = $sformatf("FAIL_CTRL %h to %h, %0d prefix vectors", old_value, new_value, prefix);
            reg_write(REG_FAIL_CTRL, old_value);
            begin_pattern(SWEEP_BLOCK - prefix, 1'b1);
            status_hold_until = NEVER;
            reg_write(REG_FAIL_CTRL, new_value);
            reference = packet_end_vcycle;
            wait_pattern_end(what, 2000);
            cut = model.was_cut;
            reg_read(REG_FAIL_COUNT + 8'd9, value);
            fails = int'(value[23:0]);
            reg_read(REG_LOG_COUNT, value);
            logged = int'(value[9:0]);
            reg_check(REG_VECTOR_COUNT, 32'(model.issued), 32'hFFFF_FFFF, what);
            reg_check(REG_LAST_ADDR, 32'(model.last_addr), 32'h1FFF, what);
            reg_check(REG_MATCH_COUNT, model.match_count_expected(), 32'hFFFF_FFFF, what);
            reg_check(REG_STATUS, (fails != 0) ? 32'h0000_0208 : 32'h0000_0008, 32'h0000_020F, what);
        endtask

        function automatic string signed_text(longint value);
            return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
        endfunction

        // in rising order
        function automatic string offset_list(int offsets [$]);
            int    sorted [$];
            int    position;
            string text;
            foreach (offsets[index]) begin
                position = 0;
                while ((position < sorted.size()) && (sorted[position] <= offsets[index])) position++;
                sorted.insert(position, offsets[index]);
            end
            text = "";
            foreach (sorted[index]) begin
                if (index != 0) text = {text, " "};
                text = {text, $sformatf("%0d", sorted[index])};
            end
            return text;
        endfunction

        // O edge of the failing vector of pass j
        function automatic int sweep_fail_seq(int prefix, int pass);
            return prefix + SWEEP_BLOCK_FAIL + SWEEP_BLOCK_SIZE * pass;
        endfunction

        task automatic halt_fail_ctrl_sweep();
            longint reference;
            longint lead [$];
            int     counted_at [$];
            int     neither_at [$];
            int     fails;
            int     logged;
            bit     cut;
            int     halting;
            int     wanted;
            int     seq;
            int     offset;
            int     threshold;
            int     highest;
            int     prefix;
            bit     steady;
            string  ending;
            bit        got;
            bit [3:0]  status;
            bit [63:0] record;
            string  what;

            model_fail_ctrl    = 1'b0;
            model.log_match    = 1'b0;
            model.halt_on_fail = 1'b0;
            align_packets      = 1'b1;
            reg_write(REG_TIMEOUT, 8);

            // LOG_MATCH and HALT_ON_FAIL set together: the first fail
            // counted is the one that halts
            // The first pattern gives the write's lead over the first vector.
            // The others step the fail's R0 over 16 cycles centred on the
            // write's register edge plus one.
            for (int step = -1; step < SWEEP_BLOCK_SIZE; step++) begin
                if (step < 0) begin
                    prefix = SWEEP_PREFIX - 1;
                end else begin
                    prefix = step - 7 + int'(stop_latency) - SWEEP_BLOCK_FAIL - round_trip + int'(lead[0]);
                    while (prefix < 0) prefix += SWEEP_BLOCK_SIZE;
                    while (prefix >= SWEEP_PREFIX) prefix -= SWEEP_BLOCK_SIZE;
                end
                what   = $sformatf("FAIL_CTRL 0 to %h, %0d prefix vectors", FAIL_CTRL_LOG_MATCH | FAIL_CTRL_HALT, prefix);
                fail_ctrl_trial(prefix, 0, FAIL_CTRL_LOG_MATCH | FAIL_CTRL_HALT, reference, fails, logged, cut);
                lead.push_back(reference - first_issue_cycle);
                halting = -1;
                wanted  = 0;
                for (int pass = 0; sweep_fail_seq(prefix, pass) < model.issued; pass++) begin
                    seq = sweep_fail_seq(prefix, pass);
                    if (cycle_of(seq) + round_trip + 3 == cycle_of(model.issued - 1)) halting = pass;
                    if ((halting >= 0) && (pass >= halting)) wanted++;
                end
                check(cut && (halting >= 0) && (fails == wanted) && (logged == wanted),
                      $sformatf("%s: halted by the fail of pass %0d, FAIL_COUNT_9 %0d and LOG_COUNT %0d, expected %0d",
                                what, halting, fails, logged, wanted));
                if (halting >= 0) begin
                    offset = int'(cycle_of(sweep_fail_seq(prefix, halting)) + round_trip - reference);
                    counted_at.push_back(offset);
                    if (halting > 0) neither_at.push_back(offset - SWEEP_BLOCK_SIZE);
                    read_log(0, got, status, record);
                    check(got && (status == STATUS_OK) && (record[31:19] == SWEEP_BLOCK + SWEEP_BLOCK_FAIL) && record[6],
                          $sformatf("%s: first record address %0d flag %b", what, record[31:19], record[6]));
                end
            end
            threshold = 1000;
            highest   = -1000;
            foreach (counted_at[index]) if (counted_at[index] < threshold) threshold = counted_at[index];
            foreach (neither_at[index]) if (neither_at[index] > highest) highest = neither_at[index];
            note($sformatf("FAIL_CTRL 0 to %h: R0 of the fail at these cycles from the write's reference edge",
                           FAIL_CTRL_LOG_MATCH | FAIL_CTRL_HALT));
            note($sformatf("  counted and halted: %s", offset_list(counted_at)));
            note($sformatf("  neither:            %s", offset_list(neither_at)));
            check((neither_at.size() != 0) && (highest < threshold),
                  $sformatf("FAIL_CTRL sweep: one boundary, R0 offsets up to %0d neither, from %0d counted and halted", highest,
                            threshold));
            note($sformatf("FAIL_CTRL sweep: boundary at R0 = STOP's register edge %s", signed_text(threshold - stop_latency)));
            steady = 1'b1;
            foreach (lead[index]) if (lead[index] != lead[0]) steady = 1'b0;
            check(steady, $sformatf("FAIL_CTRL sweep: write %0d cycles after the first vector in every trial", lead[0]));

            // LOG_MATCH cleared as HALT_ON_FAIL is set: the flagged fail is
            // counted with the old LOG_MATCH or not at all, and nothing halts
            for (int step = -5; step <= 5; step++) begin
                offset = threshold + step;
                prefix = offset - SWEEP_BLOCK_FAIL - round_trip + int'(lead[0]);
                if ((prefix < 0) || (prefix >= SWEEP_PREFIX)) begin
                    check(1'b0, $sformatf("FAIL_CTRL %h to %h: prefix %0d out of range", FAIL_CTRL_LOG_MATCH, FAIL_CTRL_HALT,
                                          prefix));
                    continue;
                end
                what = $sformatf("FAIL_CTRL %h to %h, first fail at R0 offset %0d", FAIL_CTRL_LOG_MATCH, FAIL_CTRL_HALT, offset);
                fail_ctrl_trial(prefix, FAIL_CTRL_LOG_MATCH, FAIL_CTRL_HALT, reference, fails, logged, cut);
                offset = int'(cycle_of(sweep_fail_seq(prefix, 0)) + round_trip - reference);
                if (cut) begin
                    ending = "halted";
                end else begin
                    ending = "ran to its end";
                end
                check(!cut && (fails == logged) && (fails == ((offset < threshold) ? 1 : 0)),
                      $sformatf("%s: %s after %0d vectors, FAIL_COUNT_9 %0d, LOG_COUNT %0d (expected %0d, no halt)", what,
                                ending, model.issued, fails, logged, (offset < threshold) ? 1 : 0));
            end

            align_packets   = 1'b0;
            model_fail_ctrl = 1'b1;
            reg_write(REG_FAIL_CTRL, 0);
            reg_write(REG_TIMEOUT, 0);
            clear_all();
        endtask

        // rst_n in the compare cycle of the halting fail
        task automatic halt_reset();
            longint    fail_o;
            bit [31:0] value;
            string     what;
            what = "rst_n in the compare cycle of the first fail";
            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);
            begin_pattern(STUCK_FAIL_START - 5, 1'b1);
            while ((first_fail_cycle == NEVER) && !model.finished) @(posedge vclk);
            fail_o = first_fail_cycle;
            while (vcycle < fail_o + round_trip) @(posedge vclk);
            #2.0;
            pulse_rst_n(100.0);
            wait_calibration(what);
            reg_check(REG_FAIL_CTRL, 0, 32'hFFFF_FFFF, what);
            reg_check(REG_STATUS, 32'h8, 32'hFFFF_FFFF, what);
            own_banks(4'b1011);
            what = "stuck channel after rst_n";
            run_pattern(what, STUCK_FAIL_START - 5, 4000);
            check(!model.was_cut && !model.halted, $sformatf("%s: ran to its HALT", what));
            check_pattern(what, 1'b1);
        endtask

        task automatic test_halt();
            test_name = "halt";
            power_on(2000, 10);
            device_level[8] = LEVEL_HIGH;
            device_level[9] = LEVEL_HIGH;
            build_stuck_program();
            build_sweep_block();
            build_decide_block();
            put(LEVEL_PROGRAM, OP_LOOP, LEVEL_PASSES, EH, MK);
            put(LEVEL_PROGRAM + 1, OP_NEXT, 0, EH, EL);
            put(LEVEL_PROGRAM + 2, OP_ENDLOOP, LEVEL_PROGRAM + 1, EH, EL);
            put(LEVEL_PROGRAM + 3, OP_NEXT, 0, EH, EL);
            put(LEVEL_PROGRAM + 4, OP_HALT, 0, EH, MK);
            put(LEVEL_PROGRAM + 5, OP_NEXT);
            load(STUCK_FAIL_START - STUCK_PASS_WORDS, STUCK_PASS_WORDS + STUCK_FAIL_WORDS + 2);
            load(SWEEP_BLOCK - SWEEP_PREFIX, SWEEP_PREFIX + 22);
            load(DECIDE_BLOCK, 13);
            load(LEVEL_PROGRAM, 6);
            own_banks(4'b1011);

            reg_write(REG_FAIL_CTRL, FAIL_CTRL_HALT);
            reg_check(REG_FAIL_CTRL, FAIL_CTRL_HALT, 32'hFFFF_FFFF, "HALT_ON_FAIL alone");
            reg_write(REG_FAIL_CTRL, 0);

            // halt points
            halt_point_case(8);
            halt_point_case(40);
            halt_point_case(window_entries);
            halt_point_case(window_entries + 14);
            set_round_trip(10, "meetings");

            halt_level();
            halt_meetings();
            halt_stop_sweep();
            halt_clear_sweep();
            halt_fail_ctrl_sweep();
            halt_reset();
        endtask

    endclass

    bench run;

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------
    initial begin : watchdog
        real limit_us;
        limit_us = 3000.0;
        void'($value$plusargs("watchdog_us=%f", limit_us));
        #(limit_us * 1000.0);
        $display("CHECK FAIL watchdog: run %s still going after %0.0f us", test_name, limit_us);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
    end

    initial begin : main
        string test;
        model = new();
        run   = new();
        for (int index = 0; index < 12; index++) begin
            device_level[index] = LEVEL_LOW;
        end
        run.clear_results();
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        test_name = test;
        case (test)
            "flow":     run.test_flow();
            "match":    run.test_match();
            "window":   run.test_window();
            "faillog":  run.test_faillog();
            "banks":    run.test_banks();
            "bist":     run.test_bist();
            "resets":   run.test_resets();
            "phase":    run.test_phase();
            "workload": run.test_workload();
            "random":   run.test_random();
            "halt":     run.test_halt();
            default:    run.check(1'b0, $sformatf("unknown test %s", test));
        endcase
        run.wait_cycles(20);
        run.note($sformatf("rst_n low %0d times, at least %0.3f ns; host_rst_n low %0d times, at least %0.3f ns", rst_pulses,
                           real'(rst_shortest_ps) / 1000.0, host_rst_pulses, real'(host_rst_shortest_ps) / 1000.0));
        $display("RESULT %s: %0d checks, %0d failed, %0.1f us simulated", test, checks, failures, $realtime / 1000.0);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d checks failed", failures);
        end
        $finish;
    end

endmodule
