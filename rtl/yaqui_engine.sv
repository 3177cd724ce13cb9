// ----------------------------------------------------------------------------
// yaqui_engine.sv  Switched engine: sequencer, tables, datapath
// ----------------------------------------------------------------------------

module yaqui_engine #(
  parameter int MAC_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eng_rst_req,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        xreq,
  input  logic [15:0] xaddr,
  input  logic [31:0] xwdata,
  input  logic        xwrite,
  output logic        xack,
  output logic        xerr,
  output logic [31:0] xrdata,

  input  logic        quiesce_req,
  output logic        st_halted,
  output logic        st_out_empty,
  output logic        st_quiesced,
  output logic        st_ready,
  output logic        st_error,
  output logic        st_event,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n is retimed by two flops, so only these are port registers
  logic rst_n_q1;
  logic rst_n_q2;
  logic rst_req_sync;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q1 <= rst_n;
    rst_n_q2 <= rst_n_q1;
  end

  yaqui_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (eng_rst_req),
    .q   (rst_req_sync)
  );

  assign rst = ~rst_n_q2 | rst_req_sync;

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Sequencer
  logic [63:0] p_instr;
  logic        p_valid;
  logic        issue;
  logic        x_valid;
  logic        x_pop;
  logic        x_push;
  logic        x_recip;
  logic [2:0]  mode_wbdly;
  logic [1:0]  mode_macdly;
  logic        running;
  logic        halted;
  logic [8:0]  pc_p;
  logic        recip_busy;
  logic [31:0] cycles;
  logic [31:0] macs;
  logic [31:0] first_mac;
  logic [31:0] last_mac;
  logic [31:0] last_write;

  // Profile words at X
  logic [27:0] x_opnd;
  logic [27:0] x_agen;
  logic [20:0] x_spec;
  logic [20:0] x_strm;
  logic [27:0] x_mac;
  logic [20:0] x_wb;
  logic        x_wb_valid;
  logic [8:0]  x_wb_addr;
  logic        x_wb_push;
  logic        x_wb_tlast;

  // Address generators
  logic [8:0]  agen_addr  [5];
  logic [31:0] agen_rdata [5];

  // Banks and arrays
  logic [127:0] bank_rd_data [2];
  logic [63:0]  bank_ld_rdata [2];
  logic [1:0]   bank_drop;
  logic [31:0]  rf_rd_a [2];
  logic [31:0]  rf_rd_b [2];
  logic [31:0]  rf_ld_rdata [2];

  // Streams
  logic [4:0]  in_count;
  logic [63:0] stream_beat;
  logic        beat_last;
  logic        in_empty;
  logic [4:0]  out_count;
  logic        out_empty;

  // Operands
  logic [3*32-1:0] lane_x;
  logic [3*32-1:0] lane_y;
  logic [31:0]     bus_x0;
  logic [31:0]     bus_y0;

  // Results
  logic [3*32-1:0] lane_result;
  logic [2:0]      lane_mac_done;
  logic [1:0]      lane_macs;
  logic [31:0]     cordic_result;
  logic [31:0]     recip_result;
  logic [31:0]     cmp_value;
  logic [15:0]     cmp_index;

  // Write-back
  logic [1:0]  bank_wr_en;
  logic [8:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic [1:0]  rf_wr_en;
  logic [4:0]  rf_wr_addr;
  logic [31:0] rf_wr_data;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        write_done;

  // Load port
  logic        start;
  logic        stop;
  logic [8:0]  start_pc;
  logic        ld_fw_en;
  logic        ld_fw_we;
  logic [8:0]  ld_fw_addr;
  logic [63:0] ld_fw_wdata;
  logic [63:0] ld_fw_rdata;
  logic        ld_prof_en;
  logic        ld_prof_we;
  logic [2:0]  ld_prof_table;
  logic [5:0]  ld_prof_addr;
  logic [27:0] ld_prof_wdata;
  logic [27:0] ld_prof_rdata;
  logic        ld_bank_en    [2];
  logic        ld_bank_we    [2];
  logic [8:0]  ld_bank_addr  [2];
  logic [63:0] ld_bank_wdata [2];
  logic        ld_rf_en      [2];
  logic        ld_rf_we      [2];
  logic [4:0]  ld_rf_addr    [2];
  logic [31:0] ld_rf_wdata   [2];
  logic [4:0]  ld_ag_en;
  logic        ld_ag_we;
  logic [1:0]  ld_ag_reg;
  logic [31:0] ld_ag_wdata;
  logic [1:0]  error_flags;

  // Power-down handshake
  logic quiesce;
  logic quiesced_q;

  // ==========================================================================
  // Sequencer and profile tables
  // ==========================================================================

  yaqui_seq u_seq (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .stop         (stop),
    .start_pc     (start_pc),
    .quiesce      (quiesce),
    .in_count     (in_count),
    .out_count    (out_count),
    .push_done    (push),
    .lane_macs    (lane_macs),
    .write_done   (write_done),
    .ld_fw_en     (ld_fw_en),
    .ld_fw_we     (ld_fw_we),
    .ld_fw_addr   (ld_fw_addr),
    .ld_fw_wdata  (ld_fw_wdata),
    .ld_fw_rdata  (ld_fw_rdata),
    .p_instr      (p_instr),
    .p_valid      (p_valid),
    .issue        (issue),
    .x_valid      (x_valid),
    .x_pop        (x_pop),
    .x_push       (x_push),
    .x_recip      (x_recip),
    .mode_wbdly   (mode_wbdly),
    .mode_macdly  (mode_macdly),
    .running      (running),
    .halted       (halted),
    .pc_p         (pc_p),
    .recip_busy   (recip_busy),
    .cycles       (cycles),
    .macs         (macs),
    .first_mac    (first_mac),
    .last_mac     (last_mac),
    .last_write   (last_write)
  );

  yaqui_prof u_prof (
    .clk            (clk),
    .rst            (rst),
    .p_instr        (p_instr),
    .p_valid        (p_valid),
    .issue          (issue),
    .x_valid        (x_valid),
    .mode_wbdly     (mode_wbdly),
    .mode_macdly    (mode_macdly),
    .halted         (halted),
    .x_wb_addr_in   (agen_addr[2]),
    .x_push         (x_push),
    .ld_prof_en     (ld_prof_en),
    .ld_prof_we     (ld_prof_we),
    .ld_prof_table  (ld_prof_table),
    .ld_prof_addr   (ld_prof_addr),
    .ld_prof_wdata  (ld_prof_wdata),
    .ld_prof_rdata  (ld_prof_rdata),
    .x_opnd         (x_opnd),
    .x_agen         (x_agen),
    .x_spec         (x_spec),
    .x_strm         (x_strm),
    .x_mac          (x_mac),
    .x_wb           (x_wb),
    .x_wb_valid     (x_wb_valid),
    .x_wb_addr      (x_wb_addr),
    .x_wb_push      (x_wb_push),
    .x_wb_tlast     (x_wb_tlast)
  );

  // ==========================================================================
  // Address generators
  // ==========================================================================

  for (genvar g = 0; g < 5; g++) begin : agen
    yaqui_agen u_agen (
      .clk      (clk),
      .rst      (rst),
      .x_valid  (x_valid),
      .field    (x_agen[5*g +: 5]),
      .ld_en    (ld_ag_en[g]),
      .ld_we    (ld_ag_we),
      .ld_reg   (ld_ag_reg),
      .ld_wdata (ld_ag_wdata),
      .addr     (agen_addr[g]),
      .ld_rdata (agen_rdata[g])
    );
  end

  // ==========================================================================
  // Data banks and register arrays
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : bank
    yaqui_bank u_bank (
      .clk       (clk),
      .rst       (rst),
      .rd_en     (x_opnd[2*b]),
      .rd_double (x_opnd[2*b+1]),
      .rd_addr   (agen_addr[b]),
      .wr_en     (bank_wr_en[b]),
      .wr_addr   (bank_wr_addr),
      .wr_data   (bank_wr_data),
      .ld_en     (ld_bank_en[b]),
      .ld_we     (ld_bank_we[b]),
      .ld_addr   (ld_bank_addr[b]),
      .ld_wdata  (ld_bank_wdata[b]),
      .rd_data   (bank_rd_data[b]),
      .ld_rdata  (bank_ld_rdata[b]),
      .drop      (bank_drop[b])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : rfile
    yaqui_rfile u_rfile (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .rd_en    (x_opnd[4+r]),
      .rd_addr  (agen_addr[3+r][4:0]),
      .wr_en    (rf_wr_en[r]),
      .wr_addr  (rf_wr_addr),
      .wr_data  (rf_wr_data),
      .ld_en    (ld_rf_en[r]),
      .ld_we    (ld_rf_we[r]),
      .ld_addr  (ld_rf_addr[r]),
      .ld_wdata (ld_rf_wdata[r]),
      .rd_a     (rf_rd_a[r]),
      .rd_b     (rf_rd_b[r]),
      .ld_rdata (rf_ld_rdata[r])
    );
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  yaqui_sin u_sin (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .quiesce       (quiesce),
    .pop           (x_valid & x_pop),
    .s_axis_tready (s_axis_tready),
    .count         (in_count),
    .beat          (stream_beat),
    .beat_last     (beat_last),
    .empty         (in_empty)
  );

  yaqui_sout u_sout (
    .clk           (clk),
    .rst           (rst),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .count         (out_count),
    .empty         (out_empty)
  );

  // ==========================================================================
  // Operands, lanes and special units
  // ==========================================================================

  yaqui_opnd #(
    .MAC_LANES (MAC_LANES)
  ) u_opnd (
    .clk         (clk),
    .rst         (rst),
    .x_opnd      (x_opnd),
    .bank0_data  (bank_rd_data[0]),
    .bank1_data  (bank_rd_data[1]),
    .rf0_a       (rf_rd_a[0]),
    .rf0_b       (rf_rd_b[0]),
    .rf1_a       (rf_rd_a[1]),
    .rf1_b       (rf_rd_b[1]),
    .stream_beat (stream_beat),
    .lane_x      (lane_x),
    .lane_y      (lane_y),
    .bus_x0      (bus_x0),
    .bus_y0      (bus_y0)
  );

  for (genvar l = 0; l < 3; l++) begin : lane
    if (l < MAC_LANES) begin : built
      yaqui_lane #(
        .LANE (l)
      ) u_lane (
        .clk      (clk),
        .rst      (rst),
        .x_mac    (x_mac),
        .x_op     (lane_x[32*l +: 32]),
        .y_op     (lane_y[32*l +: 32]),
        .result   (lane_result[32*l +: 32]),
        .mac_done (lane_mac_done[l])
      );
    end else begin : absent
      assign lane_result[32*l +: 32] = 32'd0;
      assign lane_mac_done[l]        = 1'b0;
    end
  end

  assign lane_macs = 2'(lane_mac_done[0]) + 2'(lane_mac_done[1]) + 2'(lane_mac_done[2]);

  yaqui_cordic u_cordic (
    .clk     (clk),
    .rst     (rst),
    .x_spec  (x_spec),
    .x_valid (x_valid),
    .bus_x0  (bus_x0),
    .bus_y0  (bus_y0),
    .result  (cordic_result)
  );

  yaqui_recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .x_spec  (x_spec),
    .x_valid (x_valid),
    .x_recip (x_recip),
    .bus_x0  (bus_x0),
    .bus_y0  (bus_y0),
    .result  (recip_result),
    .busy    ()
  );

  yaqui_cmpsel u_cmpsel (
    .clk        (clk),
    .rst        (rst),
    .x_spec     (x_spec),
    .x_valid    (x_valid),
    .bus_x0     (bus_x0),
    .bus_y0     (bus_y0),
    .best_value (cmp_value),
    .best_index (cmp_index)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  yaqui_wback #(
    .MAC_LANES (MAC_LANES)
  ) u_wback (
    .clk           (clk),
    .rst           (rst),
    .x_wb          (x_wb),
    .x_wb_valid    (x_wb_valid),
    .x_wb_addr     (x_wb_addr),
    .x_wb_push     (x_wb_push),
    .x_wb_tlast    (x_wb_tlast),
    .lane_result   (lane_result),
    .cordic_result (cordic_result),
    .recip_result  (recip_result),
    .cmp_value     (cmp_value),
    .cmp_index     (cmp_index),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .rf_wr_en      (rf_wr_en),
    .rf_wr_addr    (rf_wr_addr),
    .rf_wr_data    (rf_wr_data),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .write_done    (write_done)
  );

  // ==========================================================================
  // Load port
  // ==========================================================================

  yaqui_load u_load (
    .clk            (clk),
    .rst            (rst),
    .xreq           (xreq),
    .xaddr          (xaddr),
    .xwdata         (xwdata),
    .xwrite         (xwrite),
    .xack           (xack),
    .xerr           (xerr),
    .xrdata         (xrdata),
    .running        (running),
    .halted         (halted),
    .quiesced       (quiesced_q),
    .in_empty       (in_empty),
    .out_empty      (out_empty),
    .recip_busy     (recip_busy),
    .in_last        (beat_last),
    .bank_drop      (bank_drop),
    .pc_p           (pc_p),
    .mode_wbdly     (mode_wbdly),
    .mode_macdly    (mode_macdly),
    .cycles         (cycles),
    .macs           (macs),
    .first_mac      (first_mac),
    .last_mac       (last_mac),
    .last_write     (last_write),
    .start          (start),
    .stop           (stop),
    .start_pc       (start_pc),
    .bank_dropped   (error_flags),
    .ld_fw_en       (ld_fw_en),
    .ld_fw_we       (ld_fw_we),
    .ld_fw_addr     (ld_fw_addr),
    .ld_fw_wdata    (ld_fw_wdata),
    .ld_fw_rdata    (ld_fw_rdata),
    .ld_bank0_en    (ld_bank_en[0]),
    .ld_bank0_we    (ld_bank_we[0]),
    .ld_bank0_addr  (ld_bank_addr[0]),
    .ld_bank0_wdata (ld_bank_wdata[0]),
    .ld_bank0_rdata (bank_ld_rdata[0]),
    .ld_bank1_en    (ld_bank_en[1]),
    .ld_bank1_we    (ld_bank_we[1]),
    .ld_bank1_addr  (ld_bank_addr[1]),
    .ld_bank1_wdata (ld_bank_wdata[1]),
    .ld_bank1_rdata (bank_ld_rdata[1]),
    .ld_prof_en     (ld_prof_en),
    .ld_prof_we     (ld_prof_we),
    .ld_prof_table  (ld_prof_table),
    .ld_prof_addr   (ld_prof_addr),
    .ld_prof_wdata  (ld_prof_wdata),
    .ld_prof_rdata  (ld_prof_rdata),
    .ld_rf0_en      (ld_rf_en[0]),
    .ld_rf0_we      (ld_rf_we[0]),
    .ld_rf0_addr    (ld_rf_addr[0]),
    .ld_rf0_wdata   (ld_rf_wdata[0]),
    .ld_rf0_rdata   (rf_ld_rdata[0]),
    .ld_rf1_en      (ld_rf_en[1]),
    .ld_rf1_we      (ld_rf_we[1]),
    .ld_rf1_addr    (ld_rf_addr[1]),
    .ld_rf1_wdata   (ld_rf_wdata[1]),
    .ld_rf1_rdata   (rf_ld_rdata[1]),
    .ld_ag_en       (ld_ag_en),
    .ld_ag_we       (ld_ag_we),
    .ld_ag_reg      (ld_ag_reg),
    .ld_ag_wdata    (ld_ag_wdata),
    .ld_ag_rdata    ({agen_rdata[4], agen_rdata[3], agen_rdata[2], agen_rdata[1], agen_rdata[0]})
  );

  // ==========================================================================
  // Status toward the strip
  // ==========================================================================

  logic quiesce_sync;
  logic halted_q;
  logic out_empty_q;
  logic ready_q;
  logic error_q;
  logic event_q;

  yaqui_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_quiesce_sync (
    .clk (clk),
    .rst (rst),
    .d   (quiesce_req),
    .q   (quiesce_sync)
  );

  assign quiesce = quiesce_sync;

  // Levels into the strip's synchronizers come straight from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      halted_q    <= 1'b1;
      out_empty_q <= 1'b1;
      quiesced_q  <= 1'b0;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      event_q     <= 1'b0;
    end else begin
      halted_q    <= halted;
      out_empty_q <= out_empty;
      quiesced_q  <= quiesce_sync & halted & out_empty & ~s_axis_tready;
      ready_q     <= 1'b1;
      error_q     <= |error_flags;
      event_q     <= event_q ^ (x_valid & x_strm[1]);
    end
  end

  assign st_halted    = halted_q;
  assign st_out_empty = out_empty_q;
  assign st_quiesced  = quiesced_q;
  assign st_ready     = ready_q;
  assign st_error     = error_q;
  assign st_event     = event_q;

  // Chain outputs
  // The chains are stitched after placement onto the tail inputs, tied low
  // here. The gates hold scan_out at 0 outside shift, because a chain's last
  // flop need not have a reset.
  logic [7:0] scan_tail;

  assign scan_tail = 8'd0;

  yaqui_clamp #(
    .WIDTH (8)
  ) u_scan_gate (
    .pass (scan_en),
    .d    (scan_tail),
    .q    (scan_out)
  );

endmodule
