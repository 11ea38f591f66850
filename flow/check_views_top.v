// ============================================================================
// check_views_top.v    Top with one IPRX for the view readers
// ============================================================================

module iprx_top (
    input          rxclk,
    input          lclk,
    input          cfg_clk,
    input          scan_clk,
    input          rxclk_rst_n,
    input          lclk_rst_n,
    input          cfg_rst_n,
    input          test_mode,
    input          scan_en,
    input  [95:0]  fe_data,
    input  [95:0]  fe_edge,
    input  [31:0]  fe_err,
    output [27:0]  fe_pi_code,
    output [71:0]  fe_thresh,
    output [19:0]  fe_gain,
    output [255:0] fill_data,
    output         fill_strobe,
    input          ring_data_in,
    input          ring_frame_in,
    output         ring_data_out,
    output         ring_frame_out,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    iprx u_iprx (
        .rxclk          (rxclk),
        .lclk           (lclk),
        .cfg_clk        (cfg_clk),
        .scan_clk       (scan_clk),
        .rxclk_rst_n    (rxclk_rst_n),
        .lclk_rst_n     (lclk_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .fe_data        (fe_data),
        .fe_edge        (fe_edge),
        .fe_err         (fe_err),
        .fe_pi_code     (fe_pi_code),
        .fe_thresh      (fe_thresh),
        .fe_gain        (fe_gain),
        .fill_data      (fill_data),
        .fill_strobe    (fill_strobe),
        .ring_data_in   (ring_data_in),
        .ring_frame_in  (ring_frame_in),
        .ring_data_out  (ring_data_out),
        .ring_frame_out (ring_frame_out),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
