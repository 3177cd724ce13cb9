// ----------------------------------------------------------------------------
// yaqui_prof.sv  Profile tables and index delay lines
// ----------------------------------------------------------------------------

module yaqui_prof (
    input  logic        clk,
    input  logic        rst,
    // sequencing bits are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] p_instr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        p_valid,
    input  logic        issue,
    input  logic        x_valid,
    input  logic [2:0]  mode_wbdly,
    input  logic [1:0]  mode_macdly,
    input  logic        halted,
    input  logic [8:0]  x_wb_addr_in,
    input  logic        x_push,
    input  logic        ld_prof_en,
    input  logic        ld_prof_we,
    input  logic [2:0]  ld_prof_table,
    input  logic [5:0]  ld_prof_addr,
    input  logic [27:0] ld_prof_wdata,
    output logic [27:0] ld_prof_rdata,
    output logic [27:0] x_opnd,
    output logic [27:0] x_agen,
    output logic [20:0] x_spec,
    output logic [20:0] x_strm,
    output logic [27:0] x_mac,
    output logic [20:0] x_wb,
    output logic        x_wb_valid,
    output logic [8:0]  x_wb_addr,
    output logic        x_wb_push,
    output logic        x_wb_tlast
);

    localparam int TABLE_MAC   = 0;
    localparam int TABLE_OPND  = 1;
    localparam int TABLE_AGEN  = 2;
    localparam int TABLE_WBACK = 3;
    localparam int TABLE_SPEC  = 4;
    localparam int TABLE_STRM  = 5;

    // ------------------------------------------------------------------------
    // Load port
    // ------------------------------------------------------------------------

    logic [5:0] ld_select;
    logic [2:0] ld_table_q;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            ld_select[k] = halted & ld_prof_en & (ld_prof_table == 3'(k));
        end
    end

    always_ff @(posedge clk) begin
        ld_table_q <= ld_prof_table;
    end

    // ------------------------------------------------------------------------
    // MAC index delay line
    // ------------------------------------------------------------------------
    // Slot j holds an index that addresses the table j cycles from now, so its
    // word reaches X one cycle later. Delay d enters slot d-1 at issue; delay 0
    // addresses the table straight from P. A write into a slot replaces the
    // shifted entry, which is how a newer entry drops an older one.

    logic [5:0]  mac_index [3];
    logic [2:0]  mac_index_valid;
    logic        mac_direct;
    logic        mac_out_valid;
    logic [5:0]  mac_addr;
    logic        mac_ce;
    logic [27:0] mac_rdata;

    assign mac_direct = issue & (mode_macdly == 2'd0);

    // issue selects the P index only for a delay of 0, on the same path depth
    // as the next PC. The table reads only for a live entry, because an empty
    // slot's index is unknown and an unknown address spoils the macro.
    assign mac_addr = halted ? ld_prof_addr : (mac_direct ? p_instr[5:0] : mac_index[0]);
    assign mac_ce   = halted ? ld_select[TABLE_MAC] : (mac_direct | mac_index_valid[0]);

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            mac_index[j] <= mac_index[j + 1];
        end
        for (int j = 0; j < 3; j++) begin
            if (issue & (mode_macdly == 2'(j + 1))) begin
                mac_index[j] <= p_instr[5:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mac_index_valid <= '0;
            mac_out_valid   <= 1'b0;
        end else begin
            mac_out_valid   <= mac_direct | mac_index_valid[0];
            mac_index_valid <= {1'b0, mac_index_valid[2:1]};
            for (int j = 0; j < 3; j++) begin
                if (issue & (mode_macdly == 2'(j + 1))) begin
                    mac_index_valid[j] <= 1'b1;
                end
            end
        end
    end

    yaqui_ram_64x28 u_mac (
        .clk   (clk),
        .ce    (mac_ce),
        .we    (ld_select[TABLE_MAC] & ld_prof_we),
        .addr  (mac_addr),
        .wdata (ld_prof_wdata),
        .rdata (mac_rdata)
    );

    assign x_mac = mac_out_valid ? mac_rdata : '0;

    // ------------------------------------------------------------------------
    // Write-back index delay line
    // ------------------------------------------------------------------------
    // Two lines one cycle apart. The index line works as the MAC line and is
    // written at issue. The address, push flag and tlast of an instruction
    // exist only from its X, so the side line is written at the end of X, into
    // the slot that reaches the output together with the table word: slot j
    // emerges j+1 cycles later. Delay 0 takes them straight from X.

    logic [5:0]  wb_index [7];
    logic [6:0]  wb_index_valid;
    logic [8:0]  side_addr  [7];
    logic [6:0]  side_push;
    logic [6:0]  side_tlast;
    logic [2:0]  x_wb_delay;
    logic        wb_direct;
    logic        wb_out_valid;
    logic        wb_out_direct;
    logic [5:0]  wb_addr;
    logic        wb_ce;
    logic [20:0] wb_rdata;

    assign wb_direct = issue & (mode_wbdly == 3'd0);

    assign wb_addr = halted ? ld_prof_addr : (wb_direct ? p_instr[23:18] : wb_index[0]);
    assign wb_ce   = halted ? ld_select[TABLE_WBACK] : (wb_direct | wb_index_valid[0]);

    always_ff @(posedge clk) begin
        x_wb_delay <= mode_wbdly;
        for (int j = 0; j < 6; j++) begin
            wb_index[j] <= wb_index[j + 1];
        end
        for (int j = 0; j < 7; j++) begin
            if (issue & (mode_wbdly == 3'(j + 1))) begin
                wb_index[j] <= p_instr[23:18];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wb_index_valid <= '0;
            wb_out_valid   <= 1'b0;
        end else begin
            wb_out_valid   <= wb_direct | wb_index_valid[0];
            wb_index_valid <= {1'b0, wb_index_valid[6:1]};
            for (int j = 0; j < 7; j++) begin
                if (issue & (mode_wbdly == 3'(j + 1))) begin
                    wb_index_valid[j] <= 1'b1;
                end
            end
        end
    end

    // side data, gated by the index line's valid bit on the way out
    always_ff @(posedge clk) begin
        for (int j = 0; j < 6; j++) begin
            side_addr[j]  <= side_addr[j + 1];
            side_push[j]  <= side_push[j + 1];
            side_tlast[j] <= side_tlast[j + 1];
        end
        for (int j = 0; j < 7; j++) begin
            if (x_valid & (x_wb_delay == 3'(j + 1))) begin
                side_addr[j]  <= x_wb_addr_in;
                side_push[j]  <= x_push;
                side_tlast[j] <= x_strm[0];
            end
        end
    end

    yaqui_ram_64x21 u_wback (
        .clk   (clk),
        .ce    (wb_ce),
        .we    (ld_select[TABLE_WBACK] & ld_prof_we),
        .addr  (wb_addr),
        .wdata (ld_prof_wdata[20:0]),
        .rdata (wb_rdata)
    );

    assign wb_out_direct = x_valid & (x_wb_delay == 3'd0);

    assign x_wb       = wb_out_valid ? wb_rdata : '0;
    assign x_wb_valid = wb_out_valid;
    assign x_wb_addr  = wb_out_direct ? x_wb_addr_in : (wb_out_valid ? side_addr[0] : '0);
    assign x_wb_push  = wb_out_direct ? x_push : (wb_out_valid & side_push[0]);
    assign x_wb_tlast = wb_out_direct ? x_strm[0] : (wb_out_valid & side_tlast[0]);

    // ------------------------------------------------------------------------
    // Undelayed tables
    // ------------------------------------------------------------------------

    logic        table_ce_opnd;
    logic        table_ce_agen;
    logic        table_ce_spec;
    logic        table_ce_strm;
    logic [5:0]  opnd_addr;
    logic [5:0]  agen_addr;
    logic [5:0]  spec_addr;
    logic [5:0]  strm_addr;
    logic [27:0] opnd_rdata;
    logic [27:0] agen_rdata;
    logic [20:0] spec_rdata;
    logic [20:0] strm_rdata;

    assign table_ce_opnd = halted ? ld_select[TABLE_OPND] : p_valid;
    assign table_ce_agen = halted ? ld_select[TABLE_AGEN] : p_valid;
    assign table_ce_spec = halted ? ld_select[TABLE_SPEC] : p_valid;
    assign table_ce_strm = halted ? ld_select[TABLE_STRM] : p_valid;

    assign opnd_addr = halted ? ld_prof_addr : p_instr[11:6];
    assign agen_addr = halted ? ld_prof_addr : p_instr[17:12];
    assign spec_addr = halted ? ld_prof_addr : p_instr[29:24];
    assign strm_addr = halted ? ld_prof_addr : p_instr[35:30];

    yaqui_ram_64x28 u_opnd (
        .clk   (clk),
        .ce    (table_ce_opnd),
        .we    (ld_select[TABLE_OPND] & ld_prof_we),
        .addr  (opnd_addr),
        .wdata (ld_prof_wdata),
        .rdata (opnd_rdata)
    );

    yaqui_ram_64x28 u_agen (
        .clk   (clk),
        .ce    (table_ce_agen),
        .we    (ld_select[TABLE_AGEN] & ld_prof_we),
        .addr  (agen_addr),
        .wdata (ld_prof_wdata),
        .rdata (agen_rdata)
    );

    yaqui_ram_64x21 u_spec (
        .clk   (clk),
        .ce    (table_ce_spec),
        .we    (ld_select[TABLE_SPEC] & ld_prof_we),
        .addr  (spec_addr),
        .wdata (ld_prof_wdata[20:0]),
        .rdata (spec_rdata)
    );

    yaqui_ram_64x21 u_strm (
        .clk   (clk),
        .ce    (table_ce_strm),
        .we    (ld_select[TABLE_STRM] & ld_prof_we),
        .addr  (strm_addr),
        .wdata (ld_prof_wdata[20:0]),
        .rdata (strm_rdata)
    );

    assign x_opnd = x_valid ? opnd_rdata : '0;
    assign x_agen = x_valid ? agen_rdata : '0;
    assign x_spec = x_valid ? spec_rdata : '0;
    assign x_strm = x_valid ? strm_rdata : '0;

    // ------------------------------------------------------------------------
    // Load read data
    // ------------------------------------------------------------------------

    always_comb begin
        case (ld_table_q)
            3'd0:    ld_prof_rdata = mac_rdata;
            3'd1:    ld_prof_rdata = opnd_rdata;
            3'd2:    ld_prof_rdata = agen_rdata;
            3'd3:    ld_prof_rdata = {7'd0, wb_rdata};
            3'd4:    ld_prof_rdata = {7'd0, spec_rdata};
            3'd5:    ld_prof_rdata = {7'd0, strm_rdata};
            default: ld_prof_rdata = '0;
        endcase
    end

endmodule
