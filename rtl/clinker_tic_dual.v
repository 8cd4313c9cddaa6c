module clinker_tic_dual (
  input  wire        clk,
  input  wire        fe_clk,
  input  wire        rst_n,
  input  wire        fe_rst_n,

  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  output wire        s_axis_tready,

  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [17:0] scan_in,
  output wire [17:0] scan_out
);

  // Chains 0-7 run through u_engine0 and 8-15 through u_engine1, each engine's
  // stitched in its own layout; 16 (clk) and 17 (fe_clk) through this level's
  // flops, stitched after placement.
  assign scan_out[17:16] = 2'd0;

  // resets
  wire core_rst_n;
  wire fe_rst_n_sync;
  wire rst_n_fe_sync;
  wire rx_drained;
  wire rx_drained_core_sync;

  tic_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tic_sync #(.WIDTH(1)) u_fe_reset_sync (
    .clk (fe_clk),
    .d   (fe_rst_n),
    .q   (fe_rst_n_sync)
  );

  tic_sync #(.WIDTH(1)) u_core_reset_fe_sync (
    .clk (fe_clk),
    .d   (rst_n),
    .q   (rst_n_fe_sync)
  );


  // receiver
  wire        landing_full;
  wire        landing_empty;
  wire        write0;
  wire        write1;
  wire [31:0] write_data0;
  wire [31:0] write_data1;
  wire        commit;

  tic_rx u_rx (
    .fe_clk        (fe_clk),
    .fe_rst_n_sync (fe_rst_n_sync),
    .rst_n_sync    (rst_n_fe_sync),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .landing_full  (landing_full),
    .landing_empty (landing_empty),
    .write0        (write0),
    .write1        (write1),
    .write_data0   (write_data0),
    .write_data1   (write_data1),
    .commit        (commit),
    .drained       (rx_drained)
  );

  // the receiver's end of a front-end reset, seen in the core
  tic_sync #(.WIDTH(1)) u_rx_drained_sync (
    .clk (clk),
    .d   (rx_drained),
    .q   (rx_drained_core_sync)
  );

  // landing buffer
  wire        a_cs0;
  wire        a_cs1;
  wire [8:0]  a_addr;
  wire [31:0] a_wdata0;
  wire [31:0] a_wdata1;
  wire        b_cs;
  wire [8:0]  b_addr;
  wire [31:0] b_rdata0;
  wire [31:0] b_rdata1;
  wire        slot_read;
  wire        slot_available;
  wire [9:0]  read_gray;
  wire [9:0]  write_gray_seen;

  tic_landing u_landing_fifo (
    .fe_clk          (fe_clk),
    .rst_n_sync      (rst_n_fe_sync),
    .write0          (write0),
    .write1          (write1),
    .write_data0     (write_data0),
    .write_data1     (write_data1),
    .commit          (commit),
    .full            (landing_full),
    .empty           (landing_empty),
    .a_cs0           (a_cs0),
    .a_cs1           (a_cs1),
    .a_addr          (a_addr),
    .a_wdata0        (a_wdata0),
    .a_wdata1        (a_wdata1),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .read            (slot_read),
    .available       (slot_available),
    .read_gray       (read_gray),
    .write_gray_seen (write_gray_seen),
    .b_cs            (b_cs),
    .b_addr          (b_addr)
  );

  tic_sram_2p_512x32 u_landing0 (
    .a_clk   (fe_clk),
    .a_mem_clk(fe_clk),
    .a_cs    (a_cs0),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_wdata0),
    .a_wmask ({32{1'b1}}),
    .a_rdata (),
    .b_clk   (clk),
    .b_mem_clk(clk),
    .b_cs    (b_cs),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (b_rdata0)
  );

  tic_sram_2p_512x32 u_landing1 (
    .a_clk   (fe_clk),
    .a_mem_clk(fe_clk),
    .a_cs    (a_cs1),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_wdata1),
    .a_wmask ({32{1'b1}}),
    .a_rdata (),
    .b_clk   (clk),
    .b_mem_clk(clk),
    .b_cs    (b_cs),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (b_rdata1)
  );

  // dispatcher
  wire [1:0]   idle;
  wire [1:0]   start;
  wire [15:0]  start_tag;
  wire [1:0]   start_cs;
  wire [25:0]  start_tsc;
  wire [1:0]   start_passes;
  wire         start_loaded;
  wire [511:0] start_table;
  wire [1:0]   load_valid;
  wire [1:0]   load_ready;
  wire [31:0]  load_data0;
  wire [31:0]  load_data1;
  wire [1:0]   end_valid;
  wire         end_error;

  tic_dispatch #(.ENGINES(2)) u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rx_drained      (rx_drained_core_sync),
    .available       (slot_available),
    .read_gray       (read_gray),
    .write_gray_seen (write_gray_seen),
    .read            (slot_read),
    .read_data0      (b_rdata0),
    .read_data1      (b_rdata1),
    .idle            (idle),
    .start           (start),
    .start_tag       (start_tag),
    .start_cs        (start_cs),
    .start_tsc       (start_tsc),
    .start_passes    (start_passes),
    .start_loaded    (start_loaded),
    .start_table     (start_table),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data0      (load_data0),
    .load_data1      (load_data1),
    .end_valid       (end_valid),
    .end_error       (end_error)
  );

  // engines
  wire [1:0]  ob_req;
  wire [6:0]  ob_addr0;
  wire [31:0] ob_data0;
  wire [6:0]  ob_addr1;
  wire [31:0] ob_data1;
  wire [1:0]  ob_ack;
  wire [1:0]  slot_free;
  wire [1:0]  out_done;
  wire [6:0]  out_words0;
  wire [6:0]  out_words1;

  tic_engine u_engine0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .engine_id    (1'b0),
    .idle         (idle[0]),
    .start        (start[0]),
    .start_tag    (start_tag),
    .start_cs     (start_cs),
    .start_tsc    (start_tsc),
    .start_passes (start_passes),
    .start_loaded (start_loaded),
    .start_table  (start_table),
    .load_valid   (load_valid[0]),
    .load_ready   (load_ready[0]),
    .load_data0   (load_data0),
    .load_data1   (load_data1),
    .end_valid    (end_valid[0]),
    .end_error    (end_error),
    .ob_req       (ob_req[0]),
    .ob_addr      (ob_addr0),
    .ob_data      (ob_data0),
    .ob_ack       (ob_ack[0]),
    .slot_free    (slot_free[0]),
    .out_done     (out_done[0]),
    .out_words    (out_words0)
  );

  tic_engine u_engine1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .engine_id    (1'b1),
    .idle         (idle[1]),
    .start        (start[1]),
    .start_tag    (start_tag),
    .start_cs     (start_cs),
    .start_tsc    (start_tsc),
    .start_passes (start_passes),
    .start_loaded (start_loaded),
    .start_table  (start_table),
    .load_valid   (load_valid[1]),
    .load_ready   (load_ready[1]),
    .load_data0   (load_data0),
    .load_data1   (load_data1),
    .end_valid    (end_valid[1]),
    .end_error    (end_error),
    .ob_req       (ob_req[1]),
    .ob_addr      (ob_addr1),
    .ob_data      (ob_data1),
    .ob_ack       (ob_ack[1]),
    .slot_free    (slot_free[1]),
    .out_done     (out_done[1]),
    .out_words    (out_words1)
  );


  // output buffer and transmitter
  wire        tx_req;
  wire [7:0]  tx_addr;
  wire        tx_grant;
  wire        outbuf_cs;
  wire        outbuf_we;
  wire [7:0]  outbuf_addr;
  wire [31:0] outbuf_wdata;
  wire [31:0] outbuf_rdata;

  tic_outbuf u_outbuf_arbiter (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .ob_req   (ob_req),
    .ob_addr0 (ob_addr0),
    .ob_data0 (ob_data0),
    .ob_addr1 (ob_addr1),
    .ob_data1 (ob_data1),
    .ob_ack   (ob_ack),
    .tx_req   (tx_req),
    .tx_addr  (tx_addr),
    .tx_grant (tx_grant),
    .cs       (outbuf_cs),
    .we       (outbuf_we),
    .addr     (outbuf_addr),
    .wdata    (outbuf_wdata)
  );

  tic_sram_1p_256x32 u_outbuf (
    .clk   (clk),
    .mem_clk(clk),
    .cs    (outbuf_cs),
    .we    (outbuf_we),
    .addr  (outbuf_addr),
    .wdata (outbuf_wdata),
    .wmask ({32{1'b1}}),
    .rdata (outbuf_rdata)
  );

  tic_tx #(.ENGINES(2)) u_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .out_done      (out_done),
    .out_words0    (out_words0),
    .out_words1    (out_words1),
    .slot_free     (slot_free),
    .read_req      (tx_req),
    .read_addr     (tx_addr),
    .read_grant    (tx_grant),
    .read_data     (outbuf_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
