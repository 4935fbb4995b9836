// ============================================================================
// psq_compare.sv  Compare, match decision, fail counters and fail log
// ============================================================================

module psq_compare (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        clear,
    input  logic        calibrate,
    input  logic [15:0] timeout,
    input  logic        log_wrap,
    input  logic        log_match,
    input  logic        log_freeze,
    input  logic        halt_on_fail,
    input  logic        mem_quiet,
    input  logic        bist_busy,

    input  logic        ret_valid,
    input  logic [11:0] ret_data,
    input  logic        ret_started,
    input  logic        r0_valid,
    input  logic [12:0] r0_addr,
    input  logic [11:0] r0_mask,
    input  logic        r0_match,
    input  logic        r0_last,
    input  logic        r0_epoch,

    output logic        branch_req,
    output logic        branch_match,

    output logic        cal_send,
    output logic        cal_busy,
    output logic        cal_done,
    output logic        cal_error,
    output logic [7:0]  round_trip,

    output logic [23:0] fail_count [12],
    output logic [9:0]  log_count,
    output logic [31:0] match_count,
    output logic        fail_seen,
    output logic        halt_request,
    output logic        log_full,
    output logic        log_wrapped,
    output logic        match_timeout,

    output logic        log_men,
    output logic        log_wen,
    output logic [8:0]  log_addr,
    output logic [63:0] log_din,
    input  logic [63:0] log_dout,

    input  logic        log_rd_req,
    input  logic [8:0]  log_rd_index,
    output logic        log_rd_done,
    output logic        log_rd_busy,
    output logic [63:0] log_rd_data
);

    localparam logic [7:0]  ROUND_TRIP_MIN = 8'd8;
    localparam logic [7:0]  ROUND_TRIP_MAX = 8'd239;
    localparam logic [5:0]  READ_WAIT_MAX  = 6'd63;
    localparam logic [9:0]  LOG_COUNT_MAX  = 10'd1023;

    // ------------------------------------------------------------------------
    // Local copies of settings
    // ------------------------------------------------------------------------
    logic [15:0] timeout_set;
    logic        wrap_set;
    logic        match_set;
    logic        freeze_set;
    logic        halt_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_set <= '0;
            wrap_set    <= 1'b0;
            match_set   <= 1'b0;
            freeze_set  <= 1'b0;
            halt_set    <= 1'b0;
        end else begin
            timeout_set <= timeout;
            wrap_set    <= log_wrap;
            match_set   <= log_match;
            freeze_set  <= log_freeze;
            halt_set    <= halt_on_fail;
        end
    end

    // ------------------------------------------------------------------------
    // Compare at R0
    // ------------------------------------------------------------------------
    logic        epoch;
    logic [11:0] masked;
    logic        any_fail;
    logic        current;
    logic        counted;
    logic        failed;
    logic [11:0] fails;
    logic        zero;

    assign masked   = ret_data & r0_mask;
    assign any_fail = |masked;
    assign current  = r0_valid && ret_valid && r0_epoch == epoch;
    assign counted  = current && !cal_busy && (!r0_match || match_set);
    assign failed   = counted && any_fail;
    assign fails    = masked & {12{counted}};
    assign zero     = start || clear;

    // ------------------------------------------------------------------------
    // Match-loop decision
    // ------------------------------------------------------------------------
    logic        flagged;
    logic        matched;
    logic        pass_missed;
    logic        limit_reached;
    logic        match_found;
    logic        timed_out;
    logic        decision;
    logic [15:0] pass_number;
    logic [15:0] match_total;
    logic [15:0] timeout_total;

    assign flagged       = current && r0_match;
    assign matched       = r0_mask != '0 && !any_fail;
    assign pass_missed   = flagged && r0_last && !matched;
    assign limit_reached = timeout_set != '0 && pass_number >= timeout_set;
    assign match_found   = flagged && matched;
    assign timed_out     = pass_missed && limit_reached;
    assign decision      = match_found || timed_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_req    <= 1'b0;
            branch_match  <= 1'b0;
            epoch         <= 1'b0;
            pass_number   <= 16'd1;
            match_timeout <= 1'b0;
        end else begin
            branch_req   <= decision && !start;
            branch_match <= match_found && !start;

            if (start) begin
                epoch         <= 1'b0;
                pass_number   <= 16'd1;
                match_timeout <= 1'b0;
            end else if (decision) begin
                epoch         <= !epoch;
                pass_number   <= 16'd1;
                match_timeout <= timed_out;
            end else if (pass_missed && pass_number != '1) begin
                pass_number <= pass_number + 16'd1;
            end
        end
    end

    // decisions of each kind, saturating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_total  <= '0;
            timeout_total <= '0;
        end else if (zero) begin
            match_total  <= '0;
            timeout_total <= '0;
        end else begin
            if (match_found && match_total != '1) begin
                match_total <= match_total + 16'd1;
            end
            if (timed_out && timeout_total != '1) begin
                timeout_total <= timeout_total + 16'd1;
            end
        end
    end

    assign match_count = {timeout_total, match_total};

    // ------------------------------------------------------------------------
    // Fail counters
    // ------------------------------------------------------------------------
    for (genvar channel = 0; channel < 12; channel++) begin : g_counter
        logic        counter_clk;
        logic [23:0] counter;

        psq_clock_gate u_gate (
            .clk         (clk),
            .enable      (fails[channel] || zero),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        // saturates: the increment drops to zero at all ones
        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                counter <= '0;
            end else if (zero) begin
                counter <= '0;
            end else begin
                counter <= counter + {23'd0, !(&counter)};
            end
        end

        assign fail_count[channel] = counter;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= 1'b0;
        end else if (zero) begin
            fail_seen <= 1'b0;
        end else if (failed) begin
            fail_seen <= 1'b1;
        end
    end

    // the fail that sets fail_seen
    assign halt_request = halt_set && failed && !fail_seen && !zero;

    // ------------------------------------------------------------------------
    // Fail log writer
    // ------------------------------------------------------------------------
    logic [31:0] cycle_count;
    logic [8:0]  log_index;
    logic        log_open;
    logic        log_write;
    logic        record_clk;
    logic        port_men;
    logic        port_wen;
    logic        read_issue;
    logic [8:0]  read_index;

    // cycles since START, as seen at R0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else if (start) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    assign log_open  = !freeze_set && (wrap_set || !log_count[9]);
    assign log_write = failed && log_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_index   <= '0;
            log_count   <= '0;
            log_full    <= 1'b0;
            log_wrapped <= 1'b0;
        end else if (zero) begin
            log_index   <= '0;
            log_count   <= '0;
            log_full    <= 1'b0;
            log_wrapped <= 1'b0;
        end else begin
            if (log_write) begin
                log_index <= log_index + 9'd1;
            end
            if (log_write && log_count != LOG_COUNT_MAX) begin
                log_count <= log_count + 10'd1;
            end
            // the 512th record, or a fail turned away by a full log
            if (failed && !freeze_set && !wrap_set && (log_count[9] || &log_count[8:0])) begin
                log_full <= 1'b1;
            end
            // the first record written over an older one
            if (log_write && wrap_set && log_count[9]) begin
                log_wrapped <= 1'b1;
            end
        end
    end

    psq_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (log_write),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            log_din <= '0;
        end else begin
            log_din <= {cycle_count, r0_addr, masked, r0_match, 6'd0};
        end
    end

    // RAM port registers, fail writes first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_men <= 1'b0;
            port_wen <= 1'b0;
            log_addr <= '0;
        end else begin
            port_men <= log_write || read_issue;
            port_wen <= log_write;
            log_addr <= log_write ? log_index : read_index;
        end
    end

    // BIST switches the macros only while every enable is low
    assign log_men = port_men && !mem_quiet;
    assign log_wen = port_wen;

    // ------------------------------------------------------------------------
    // Host reads of the log
    // ------------------------------------------------------------------------
    logic       read_pending;
    logic       read_free;
    logic [5:0] read_wait;
    logic       read_issued;
    logic       read_returning;
    logic       read_data_clk;

    assign read_free  = !log_write && !mem_quiet;
    assign read_issue = read_pending && read_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending   <= 1'b0;
            read_index     <= '0;
            read_wait      <= '0;
            read_issued    <= 1'b0;
            read_returning <= 1'b0;
            log_rd_done    <= 1'b0;
            log_rd_busy    <= 1'b0;
        end else begin
            read_issued    <= read_issue;
            read_returning <= read_issued;
            log_rd_done    <= read_returning;
            log_rd_busy    <= read_pending && !read_free && read_wait == READ_WAIT_MAX;

            if (log_rd_req) begin
                read_pending <= 1'b1;
                read_index   <= log_rd_index;
                read_wait    <= '0;
            end else if (read_pending) begin
                if (read_free || read_wait == READ_WAIT_MAX) begin
                    read_pending <= 1'b0;
                end
                read_wait <= read_wait + 6'd1;
            end
        end
    end

    psq_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_returning),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            log_rd_data <= '0;
        end else begin
            log_rd_data <= log_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Calibration
    // ------------------------------------------------------------------------
    // A request clears CAL_DONE and waits until 1,023 consecutive results
    // have been all zero, so that no result of a vector or marker sent
    // before it can still arrive while the round trip is at most 1,023
    // cycles, and until BIST has ended. Only then does the marker leave. A
    // request that finds no such run of results within 4,095 cycles ends
    // with CALIBRATION.
    logic       started_seen;
    logic       cal_request;
    logic       cal_pending;
    logic       cal_arm;
    logic       cal_counting;
    logic [7:0] cal_count;
    logic [9:0] cal_quiet;
    logic [11:0] cal_wait;
    logic       marker;
    logic       quiet;
    logic       in_range;

    assign cal_request = calibrate || (ret_started && !started_seen);
    assign marker      = ret_valid && ret_data == 12'hFFF;
    assign quiet       = cal_quiet == 10'h3FF;
    assign in_range    = cal_count >= ROUND_TRIP_MIN && cal_count <= ROUND_TRIP_MAX;

    // While pending, cal_quiet counts consecutive zero results. The marker
    // enters P on the edge after cal_send and O one edge later, which is
    // where cal_count starts again from zero to count the round trip.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_seen <= 1'b0;
            cal_pending  <= 1'b0;
            cal_send     <= 1'b0;
            cal_arm      <= 1'b0;
            cal_counting <= 1'b0;
            cal_count    <= '0;
            cal_quiet    <= '0;
            cal_wait     <= '0;
            cal_busy     <= 1'b0;
            cal_done     <= 1'b0;
            cal_error    <= 1'b0;
            round_trip   <= '0;
        end else begin
            started_seen <= ret_started;
            cal_send     <= 1'b0;
            cal_arm      <= cal_send;
            cal_error    <= 1'b0;

            if (cal_request) begin
                cal_pending  <= 1'b1;
                cal_arm      <= 1'b0;
                cal_counting <= 1'b0;
                cal_quiet    <= '0;
                cal_wait     <= '0;
                cal_busy     <= 1'b1;
                cal_done     <= 1'b0;
            end else if (cal_pending) begin
                if (quiet && !bist_busy) begin
                    cal_pending <= 1'b0;
                    cal_send    <= 1'b1;
                end else if (!quiet && cal_wait == 12'hFFF) begin
                    cal_pending <= 1'b0;
                    cal_busy    <= 1'b0;
                    cal_error   <= 1'b1;
                end
                if (!quiet) begin
                    cal_wait <= cal_wait + 12'd1;
                    if (ret_valid) begin
                        cal_quiet <= (ret_data == 12'h000) ? cal_quiet + 10'd1 : 10'd0;
                    end
                end
            end else if (cal_arm) begin
                cal_counting <= 1'b1;
                cal_count    <= '0;
            end else if (cal_counting) begin
                cal_count <= cal_count + 8'd1;
                if (marker || cal_count == 8'hFF) begin
                    cal_counting <= 1'b0;
                    cal_busy     <= 1'b0;
                end
                if (marker && in_range) begin
                    cal_done   <= 1'b1;
                    round_trip <= cal_count;
                end else if (marker || cal_count == 8'hFF) begin
                    cal_error <= 1'b1;
                end
            end
        end
    end

endmodule
