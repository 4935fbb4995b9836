// ============================================================================
// zydeco_core.sv  Core logic of the pattern sequencer
// ============================================================================

module zydeco_core (
    input  logic        vclk,
    input  logic        ret_clk,
    input  logic        host_clk,
    input  logic        rst_n,
    input  logic        host_rst_n,
    input  logic        test_mode,

    output logic [39:0] vec_out,
    output logic        vec_clk_out,
    output logic        stat_run,
    output logic        stat_fail,
    output logic        stat_err,

    input  logic [11:0] ret_in,

    input  logic [3:0]  host_rx_data,
    input  logic        host_rx_valid,
    output logic [3:0]  host_tx_data,
    output logic        host_tx_valid
);

    localparam int WINDOW_ENTRIES = 48;

    // ------------------------------------------------------------------------
    // Test control
    // ------------------------------------------------------------------------
    logic        scan_en;
    logic [10:0] scan_in;
    logic [10:0] scan_out;
    logic [39:0] vec_out_func;
    logic [3:0]  host_tx_func;

    assign scan_en = test_mode & host_rx_valid;

    // Chain ends are tied here and stitched to the chains after synthesis.
    assign scan_in  = {host_rx_data[1:0], ret_in[8:0]};
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic v_rst_n;
    logic r_rst_n;
    logic h_rst_n;

    psq_reset_sync u_vclk_reset (
        .clk       (vclk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (v_rst_n)
    );

    psq_reset_sync u_rclk_reset (
        .clk       (ret_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (r_rst_n)
    );

    psq_reset_sync u_hclk_reset (
        .clk       (host_clk),
        .rst_n_in  (host_rst_n),
        .test_mode (test_mode),
        .rst_n_out (h_rst_n)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    // register file
    logic        reg_start;
    logic        reg_stop;
    logic        reg_clear;
    logic        reg_calibrate;
    logic [12:0] reg_start_addr;
    logic [3:0]  reg_bank_owner;
    logic [15:0] reg_timeout;
    logic        reg_log_wrap;
    logic        reg_log_match;
    logic        reg_log_freeze;
    logic        reg_halt_on_fail;
    logic        reg_bist_start;

    // bank ports
    logic [10:0] seq_bank_addr;
    logic [3:0]  seq_bank_read;
    logic [10:0] load_addr;
    logic [63:0] load_data;
    logic [3:0]  load_write;
    logic [63:0] bank_dout [4];

    // fetch pipeline control
    logic [23:0] c_instr;
    logic [3:0]  c_load;
    logic [1:0]  c_sel;
    logic        m_load;
    logic        issue;

    // issue sideband at stage P
    logic        p_valid;
    logic [12:0] p_addr;
    logic [11:0] p_mask;
    logic        p_match;
    logic        p_last;
    logic        p_epoch;
    logic [7:0]  p_slot;

    // context at R0
    logic        r0_valid;
    logic [12:0] r0_addr;
    logic [11:0] r0_mask;
    logic        r0_match;
    logic        r0_last;
    logic        r0_epoch;
    logic [7:0]  r0_slot;
    logic        ret_valid;
    logic [11:0] ret_data;
    logic        ret_started;

    // branch and checkpoint
    logic        branch_req;
    logic        branch_match;
    logic [63:0] ckpt_state;
    logic [7:0]  ckpt_slot;
    logic [63:0] restored_state;

    // calibration
    logic        cal_send;
    logic        cal_busy;
    logic        cal_done;
    logic        cal_error;
    logic [7:0]  round_trip;

    // status
    logic        seq_running;
    logic        window_busy;
    logic        seq_error;
    logic [3:0]  error_code;
    logic [12:0] last_addr;
    logic [31:0] vector_count;
    logic        fifo_error;
    logic        clock_lost;
    logic [23:0] fail_count [12];
    logic [9:0]  log_count;
    logic [31:0] match_count;
    logic        fail_seen;
    logic        halt_request;
    logic        log_full;
    logic        log_wrapped;
    logic        match_timeout;

    // fail log
    logic        log_men;
    logic        log_wen;
    logic [8:0]  log_addr;
    logic [63:0] log_din;
    logic [63:0] log_dout;
    logic        log_rd_req;
    logic [8:0]  log_rd_index;
    logic        log_rd_done;
    logic        log_rd_busy;
    logic [63:0] log_rd_data;

    // checkpoint macros
    logic        ckpt_a_men;
    logic [7:0]  ckpt_a_addr;
    logic [63:0] ckpt_a_din;
    logic        ckpt_b_men;
    logic [7:0]  ckpt_b_addr;
    logic [63:0] ckpt_b_dout;

    // BIST
    logic        bist_mode;
    logic        mem_quiet;
    logic        bist_busy;
    logic        bist_done;
    logic [7:0]  bist_fail;
    logic        bist_error;
    logic        bist_men [8];
    logic        bist_wen [8];
    logic        bist_ren [8];
    logic [10:0] bist_addr;
    logic        bist_data;

    // ------------------------------------------------------------------------
    // Host port and register file
    // ------------------------------------------------------------------------
    psq_host_port #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_host_port (
        .hclk           (host_clk),
        .h_rst_n        (h_rst_n),
        .vclk           (vclk),
        .v_rst_n        (v_rst_n),
        .scan_en        (scan_en),
        .rx_data        (host_rx_data),
        .rx_valid       (host_rx_valid),
        .tx_data        (host_tx_func),
        .tx_valid       (host_tx_valid),
        .reg_start      (reg_start),
        .reg_stop       (reg_stop),
        .reg_clear      (reg_clear),
        .reg_calibrate  (reg_calibrate),
        .reg_start_addr (reg_start_addr),
        .reg_bank_owner (reg_bank_owner),
        .reg_timeout    (reg_timeout),
        .reg_log_wrap   (reg_log_wrap),
        .reg_log_match  (reg_log_match),
        .reg_log_freeze (reg_log_freeze),
        .reg_halt_on_fail (reg_halt_on_fail),
        .reg_bist_start (reg_bist_start),
        .load_addr      (load_addr),
        .load_data      (load_data),
        .load_write     (load_write),
        .log_rd_req     (log_rd_req),
        .log_rd_index   (log_rd_index),
        .log_rd_done    (log_rd_done),
        .log_rd_busy    (log_rd_busy),
        .log_rd_data    (log_rd_data),
        .seq_running    (seq_running),
        .window_busy    (window_busy),
        .error_code     (error_code),
        .cal_done       (cal_done),
        .cal_busy       (cal_busy),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .log_full       (log_full),
        .log_wrapped    (log_wrapped),
        .fail_seen      (fail_seen),
        .halt_request   (halt_request),
        .match_timeout  (match_timeout),
        .round_trip     (round_trip),
        .log_count      (log_count),
        .last_addr      (last_addr),
        .vector_count   (vector_count),
        .match_count    (match_count),
        .fail_count     (fail_count)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    psq_sequencer #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_sequencer (
        .clk            (vclk),
        .rst_n          (v_rst_n),
        .start          (reg_start),
        .stop           (reg_stop),
        .clear          (reg_clear),
        .start_addr     (reg_start_addr),
        .bank_owner     (reg_bank_owner),
        .round_trip     (round_trip),
        .bank_addr      (seq_bank_addr),
        .bank_read      (seq_bank_read),
        .c_instr        (c_instr),
        .c_load         (c_load),
        .c_sel          (c_sel),
        .m_load         (m_load),
        .issue          (issue),
        .p_valid        (p_valid),
        .p_addr         (p_addr),
        .p_match        (p_match),
        .p_last         (p_last),
        .p_epoch        (p_epoch),
        .p_slot         (p_slot),
        .ckpt_slot      (ckpt_slot),
        .ckpt_state     (ckpt_state),
        .branch_req     (branch_req),
        .branch_match   (branch_match),
        .restored_state (restored_state),
        .fifo_error     (fifo_error),
        .clock_lost     (clock_lost),
        .cal_error      (cal_error),
        .bist_error     (bist_error),
        .running        (seq_running),
        .error          (seq_error),
        .error_code     (error_code),
        .last_addr      (last_addr),
        .vector_count   (vector_count)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        psq_bank_ram u_ram (
            .clk        (vclk),
            .host_owned (reg_bank_owner[bank]),
            .seq_read   (seq_bank_read[bank]),
            .seq_addr   (seq_bank_addr),
            .load_write (load_write[bank]),
            .load_addr  (load_addr),
            .load_data  (load_data),
            .dout       (bank_dout[bank]),
            .bist_en    (bist_mode),
            .bist_men   (bist_men[bank]),
            .bist_wen   (bist_wen[bank]),
            .bist_ren   (bist_ren[bank]),
            .bist_addr  (bist_addr),
            .bist_data  (bist_data)
        );
    end

    // ------------------------------------------------------------------------
    // Vector pipeline and output pads
    // ------------------------------------------------------------------------
    psq_vector_pipe u_vector_pipe (
        .clk         (vclk),
        .rst_n       (v_rst_n),
        .scan_en     (scan_en),
        .bank_dout   (bank_dout),
        .c_load      (c_load),
        .c_sel       (c_sel),
        .m_load      (m_load),
        .issue       (issue),
        .cal_send    (cal_send),
        .c_instr     (c_instr),
        .p_mask      (p_mask),
        .run_in      (seq_running | window_busy),
        .fail_in     (fail_seen),
        .err_in      (seq_error),
        .vec_out     (vec_out_func),
        .stat_run    (stat_run),
        .stat_fail   (stat_fail),
        .stat_err    (stat_err),
        .vec_clk_out (vec_clk_out)
    );

    // ------------------------------------------------------------------------
    // Window and context pipeline
    // ------------------------------------------------------------------------
    psq_window #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_window (
        .clk        (vclk),
        .rst_n      (v_rst_n),
        .scan_en    (scan_en),
        .start      (reg_start),
        .round_trip (round_trip),
        .p_valid    (p_valid),
        .p_addr     (p_addr),
        .p_mask     (p_mask),
        .p_match    (p_match),
        .p_last     (p_last),
        .p_epoch    (p_epoch),
        .p_slot     (p_slot),
        .r0_valid   (r0_valid),
        .r0_addr    (r0_addr),
        .r0_mask    (r0_mask),
        .r0_match   (r0_match),
        .r0_last    (r0_last),
        .r0_epoch   (r0_epoch),
        .r0_slot    (r0_slot),
        .busy       (window_busy)
    );

    // ------------------------------------------------------------------------
    // Return synchronizer
    // ------------------------------------------------------------------------
    psq_ret_sync u_ret_sync (
        .rclk       (ret_clk),
        .r_rst_n    (r_rst_n),
        .ret_in     (ret_in),
        .vclk       (vclk),
        .v_rst_n    (v_rst_n),
        .ret_valid  (ret_valid),
        .ret_data   (ret_data),
        .started    (ret_started),
        .fifo_error (fifo_error),
        .clock_lost (clock_lost)
    );

    // ------------------------------------------------------------------------
    // Compare, calibration and fail log
    // ------------------------------------------------------------------------
    psq_compare u_compare (
        .clk           (vclk),
        .rst_n         (v_rst_n),
        .scan_en       (scan_en),
        .start         (reg_start),
        .clear         (reg_clear),
        .calibrate     (reg_calibrate),
        .timeout       (reg_timeout),
        .log_wrap      (reg_log_wrap),
        .log_match     (reg_log_match),
        .log_freeze    (reg_log_freeze),
        .halt_on_fail  (reg_halt_on_fail),
        .mem_quiet     (mem_quiet),
        .bist_busy     (bist_busy),
        .ret_valid     (ret_valid),
        .ret_data      (ret_data),
        .ret_started   (ret_started),
        .r0_valid      (r0_valid),
        .r0_addr       (r0_addr),
        .r0_mask       (r0_mask),
        .r0_match      (r0_match),
        .r0_last       (r0_last),
        .r0_epoch      (r0_epoch),
        .branch_req    (branch_req),
        .branch_match  (branch_match),
        .cal_send      (cal_send),
        .cal_busy      (cal_busy),
        .cal_done      (cal_done),
        .cal_error     (cal_error),
        .round_trip    (round_trip),
        .fail_count    (fail_count),
        .log_count     (log_count),
        .match_count   (match_count),
        .fail_seen     (fail_seen),
        .halt_request  (halt_request),
        .log_full      (log_full),
        .log_wrapped   (log_wrapped),
        .match_timeout (match_timeout),
        .log_men       (log_men),
        .log_wen       (log_wen),
        .log_addr      (log_addr),
        .log_din       (log_din),
        .log_dout      (log_dout),
        .log_rd_req    (log_rd_req),
        .log_rd_index  (log_rd_index),
        .log_rd_done   (log_rd_done),
        .log_rd_busy   (log_rd_busy),
        .log_rd_data   (log_rd_data)
    );

    for (genvar half = 0; half < 2; half++) begin : g_fail
        psq_fail_ram u_ram (
            .clk       (vclk),
            .men       (log_men),
            .wen       (log_wen),
            .addr      (log_addr),
            .din       (log_din[32*half +: 32]),
            .dout      (log_dout[32*half +: 32]),
            .bist_en   (bist_mode),
            .bist_men  (bist_men[4+half]),
            .bist_wen  (bist_wen[4+half]),
            .bist_ren  (bist_ren[4+half]),
            .bist_addr (bist_addr[8:0]),
            .bist_data (bist_data)
        );
    end

    // ------------------------------------------------------------------------
    // Checkpoint
    // ------------------------------------------------------------------------
    psq_checkpoint u_checkpoint (
        .clk            (vclk),
        .rst_n          (v_rst_n),
        .mem_quiet      (mem_quiet),
        .state_in       (ckpt_state),
        .slot           (ckpt_slot),
        .read_slot      (r0_slot),
        .restore        (branch_req),
        .restored_state (restored_state),
        .a_men          (ckpt_a_men),
        .a_addr         (ckpt_a_addr),
        .a_din          (ckpt_a_din),
        .b_men          (ckpt_b_men),
        .b_addr         (ckpt_b_addr),
        .b_dout         (ckpt_b_dout)
    );

    for (genvar half = 0; half < 2; half++) begin : g_ckpt
        psq_ckpt_ram u_ram (
            .clk       (vclk),
            .a_men     (ckpt_a_men),
            .a_addr    (ckpt_a_addr),
            .a_din     (ckpt_a_din[32*half +: 32]),
            .b_men     (ckpt_b_men),
            .b_addr    (ckpt_b_addr),
            .b_dout    (ckpt_b_dout[32*half +: 32]),
            .bist_en   (bist_mode),
            .bist_men  (bist_men[6+half]),
            .bist_wen  (bist_wen[6+half]),
            .bist_ren  (bist_ren[6+half]),
            .bist_addr (bist_addr[7:0]),
            .bist_data (bist_data)
        );
    end

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    psq_mbist u_mbist (
        .clk        (vclk),
        .rst_n      (v_rst_n),
        .start      (reg_bist_start),
        .bank_dout  (bank_dout),
        .log_dout   (log_dout),
        .ckpt_dout  (ckpt_b_dout),
        .bist_mode  (bist_mode),
        .mem_quiet  (mem_quiet),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .busy       (bist_busy),
        .done       (bist_done),
        .fail       (bist_fail),
        .error      (bist_error)
    );

    // ------------------------------------------------------------------------
    // Test-mode output muxes
    // ------------------------------------------------------------------------
    assign vec_out[39:9]      = vec_out_func[39:9];
    assign vec_out[8:0]       = test_mode ? scan_out[8:0] : vec_out_func[8:0];
    assign host_tx_data[3:2]  = host_tx_func[3:2];
    assign host_tx_data[1:0]  = test_mode ? scan_out[10:9] : host_tx_func[1:0];

endmodule
