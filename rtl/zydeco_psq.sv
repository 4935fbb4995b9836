// ============================================================================
// zydeco_psq.sv  Chip top with pad ring
// ============================================================================

module zydeco_psq (
    input  logic        vclk,
    input  logic        rst_n,
    input  logic        host_rst_n,
    output wire  [39:0] vec_out,
    output wire         vec_clk_out,
    output wire         stat_run,
    output wire         stat_fail,
    output wire         stat_err,
    input  logic [11:0] ret_in,
    input  logic        ret_clk,
    input  logic        host_clk,
    input  logic [3:0]  host_rx_data,
    input  logic        host_rx_valid,
    output wire  [3:0]  host_tx_data,
    output wire         host_tx_valid,
    input  logic        test_mode
);

    // ------------------------------------------------------------------------
    // Pad-side nets
    // ------------------------------------------------------------------------
    logic        vclk_core;
    logic        rst_n_core;
    logic        host_rst_n_core;
    logic [39:0] vec_out_core;
    logic        vec_clk_out_core;
    logic        stat_run_core;
    logic        stat_fail_core;
    logic        stat_err_core;
    logic [11:0] ret_in_core;
    logic        ret_clk_core;
    logic        host_clk_core;
    logic [3:0]  host_rx_data_core;
    logic        host_rx_valid_core;
    logic [3:0]  host_tx_data_core;
    logic        host_tx_valid_core;
    logic        test_mode_core;

    // ------------------------------------------------------------------------
    // Clock, reset and test inputs
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_vclk       (.pad(vclk),       .p2c(vclk_core));
    sg13g2_IOPadIn u_pad_rst_n      (.pad(rst_n),      .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_core));
    sg13g2_IOPadIn u_pad_ret_clk    (.pad(ret_clk),    .p2c(ret_clk_core));
    sg13g2_IOPadIn u_pad_host_clk   (.pad(host_clk),   .p2c(host_clk_core));
    sg13g2_IOPadIn u_pad_test_mode  (.pad(test_mode),  .p2c(test_mode_core));

    // ------------------------------------------------------------------------
    // Output bus and status
    // ------------------------------------------------------------------------
    for (genvar bit_index = 0; bit_index < 40; bit_index++) begin : g_vec_out
        sg13g2_IOPadOut16mA u_pad (.pad(vec_out[bit_index]), .c2p(vec_out_core[bit_index]));
    end

    sg13g2_IOPadOut16mA u_pad_vec_clk_out (.pad(vec_clk_out), .c2p(vec_clk_out_core));
    sg13g2_IOPadOut16mA u_pad_stat_run    (.pad(stat_run),    .c2p(stat_run_core));
    sg13g2_IOPadOut16mA u_pad_stat_fail   (.pad(stat_fail),   .c2p(stat_fail_core));
    sg13g2_IOPadOut16mA u_pad_stat_err    (.pad(stat_err),    .c2p(stat_err_core));

    // ------------------------------------------------------------------------
    // Return bus
    // ------------------------------------------------------------------------
    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_ret_in
        sg13g2_IOPadIn u_pad (.pad(ret_in[bit_index]), .p2c(ret_in_core[bit_index]));
    end

    // ------------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------------
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_host_rx_data
        sg13g2_IOPadIn u_pad (.pad(host_rx_data[bit_index]), .p2c(host_rx_data_core[bit_index]));
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_host_tx_data
        sg13g2_IOPadOut16mA u_pad (.pad(host_tx_data[bit_index]), .c2p(host_tx_data_core[bit_index]));
    end

    sg13g2_IOPadIn      u_pad_host_rx_valid (.pad(host_rx_valid), .p2c(host_rx_valid_core));
    sg13g2_IOPadOut16mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(host_tx_valid_core));

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_1   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south_1   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_0    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west_0    ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_1    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west_1    ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_0    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east_0    ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_notch ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_notch ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_notch ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_notch ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------
    zydeco_core u_core (
        .vclk          (vclk_core),
        .ret_clk       (ret_clk_core),
        .host_clk      (host_clk_core),
        .rst_n         (rst_n_core),
        .host_rst_n    (host_rst_n_core),
        .test_mode     (test_mode_core),
        .vec_out       (vec_out_core),
        .vec_clk_out   (vec_clk_out_core),
        .stat_run      (stat_run_core),
        .stat_fail     (stat_fail_core),
        .stat_err      (stat_err_core),
        .ret_in        (ret_in_core),
        .host_rx_data  (host_rx_data_core),
        .host_rx_valid (host_rx_valid_core),
        .host_tx_data  (host_tx_data_core),
        .host_tx_valid (host_tx_valid_core)
    );

endmodule
