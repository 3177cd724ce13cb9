// ----------------------------------------------------------------------------
// yaqui_seq.sv  Sequencer and issue check
// ----------------------------------------------------------------------------

module yaqui_seq (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic        stop,
    input  logic [8:0]  start_pc,
    input  logic        quiesce,
    input  logic [4:0]  in_count,
    input  logic [4:0]  out_count,
    input  logic        push_done,
    input  logic [1:0]  lane_macs,
    input  logic        write_done,
    input  logic        ld_fw_en,
    input  logic        ld_fw_we,
    input  logic [8:0]  ld_fw_addr,
    input  logic [63:0] ld_fw_wdata,
    output logic [63:0] ld_fw_rdata,
    output logic [63:0] p_instr,
    output logic        p_valid,
    output logic        issue,
    output logic        x_valid,
    output logic        x_pop,
    output logic        x_push,
    output logic        x_recip,
    output logic [2:0]  mode_wbdly,
    output logic [1:0]  mode_macdly,
    output logic        running,
    output logic        halted,
    output logic [8:0]  pc_p,
    output logic        recip_busy,
    output logic [31:0] cycles,
    output logic [31:0] macs,
    output logic [31:0] first_mac,
    output logic [31:0] last_mac,
    output logic [31:0] last_write
);

    localparam logic [2:0] OP_MODE      = 3'd1;
    localparam logic [2:0] OP_HALT      = 3'd2;
    localparam logic [4:0] DRAIN_CYCLES = 5'd24;
    localparam logic [4:0] RECIP_CYCLES = 5'd19;

    // ------------------------------------------------------------------------
    // Firmware memory
    // ------------------------------------------------------------------------

    logic [8:0]  fetch_pc;
    logic        fetch;
    logic [8:0]  fw_addr;
    logic        fw_ce0;
    logic        fw_ce1;
    logic        fw_we;
    logic        fw_high_q;
    logic [63:0] fw_rdata0;
    logic [63:0] fw_rdata1;

    // load port owns the macros while halted
    assign fw_addr = halted ? ld_fw_addr : fetch_pc;
    assign fw_ce0  = halted ? (ld_fw_en & ~ld_fw_addr[8]) : (fetch & ~fetch_pc[8]);
    assign fw_ce1  = halted ? (ld_fw_en & ld_fw_addr[8]) : (fetch & fetch_pc[8]);
    assign fw_we   = halted & ld_fw_en & ld_fw_we;

    yaqui_ram_256x64 u_fw0 (
        .clk   (clk),
        .ce    (fw_ce0),
        .we    (fw_we),
        .addr  (fw_addr[7:0]),
        .wdata (ld_fw_wdata),
        .rdata (fw_rdata0)
    );

    yaqui_ram_256x64 u_fw1 (
        .clk   (clk),
        .ce    (fw_ce1),
        .we    (fw_we),
        .addr  (fw_addr[7:0]),
        .wdata (ld_fw_wdata),
        .rdata (fw_rdata1)
    );

    always_ff @(posedge clk) begin
        fw_high_q <= fw_addr[8];
    end

    assign p_instr     = fw_high_q ? fw_rdata1 : fw_rdata0;
    assign ld_fw_rdata = p_instr;

    // ------------------------------------------------------------------------
    // Issue check
    // ------------------------------------------------------------------------

    logic [2:0] p_op;
    logic       p_pop;
    logic       p_push;
    logic       p_recip;
    logic [4:0] push_pending;
    logic       pop_ok;
    logic       push_ok;

    assign p_op    = p_instr[63:61];
    assign p_pop   = p_instr[60];
    assign p_push  = p_instr[59];
    assign p_recip = p_instr[58];

    // counter side settles well inside the macro access time
    assign pop_ok    = (|in_count[4:1]) | (in_count[0] & ~x_pop);
    assign push_ok   = ({1'b0, out_count} + {1'b0, push_pending}) < 6'd16;

    assign issue = p_valid
                 & ~stop
                 & ~(p_pop & ~pop_ok)
                 & ~(p_push & ~push_ok)
                 & ~(p_recip & recip_busy);

    // ------------------------------------------------------------------------
    // Loop end check
    // ------------------------------------------------------------------------

    logic [8:0]  loop_start     [4];
    logic [8:0]  loop_end       [4];
    logic [11:0] loop_remaining [4];
    logic [3:0]  loop_active;
    logic [3:0]  loop_match;
    logic [3:0]  loop_more;
    logic [3:0]  loop_take;
    logic [3:0]  loop_retire;
    logic [3:0]  loop_setup;
    logic        loop_branch;
    logic [8:0]  branch_pc;
    logic [8:0]  seq_pc;

    // registers only: ready long before the instruction word
    always_comb begin
        for (int level = 0; level < 4; level++) begin
            loop_match[level] = loop_active[level] & (loop_end[level] == pc_p);
            loop_more[level]  = loop_match[level] & (|loop_remaining[level]);
        end
    end

    assign loop_take[3] = loop_more[3];
    assign loop_take[2] = loop_more[2] & ~loop_more[3];
    assign loop_take[1] = loop_more[1] & ~|loop_more[3:2];
    assign loop_take[0] = loop_more[0] & ~|loop_more[3:1];
    assign loop_branch  = |loop_more;

    // Inner levels ending here leave. Their LOOP lies inside the outer body
    // and sets them up again on the next pass.
    assign loop_retire[3] = loop_match[3] & ~loop_take[3];
    assign loop_retire[2] = loop_match[2] & ~|loop_take[3:2];
    assign loop_retire[1] = loop_match[1] & ~|loop_take[3:1];
    assign loop_retire[0] = loop_match[0] & ~|loop_take[3:0];

    always_comb begin
        branch_pc = '0;
        for (int level = 0; level < 4; level++) begin
            branch_pc = branch_pc | (loop_start[level] & {9{loop_take[level]}});
        end
    end

    assign seq_pc = loop_branch ? branch_pc : pc_p + 9'd1;

    always_comb begin
        for (int level = 0; level < 4; level++) begin
            loop_setup[level] = p_op[2] & (p_op[1:0] == level[1:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Next PC
    // ------------------------------------------------------------------------

    logic       first;
    logic       start_ok;
    logic       stop_now;
    logic       halt_now;
    logic [4:0] drain;

    assign start_ok = start & halted & ~quiesce;
    assign stop_now = stop & running;
    assign halt_now = issue & (p_op == OP_HALT);

    // issue arrives last, so it drives the final select
    assign fetch_pc = issue ? seq_pc : (first ? start_pc : pc_p);
    assign fetch    = running & ~stop & (first | (p_valid & ~halt_now));

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            p_valid <= 1'b0;
            pc_p    <= '0;
            first   <= 1'b0;
            running <= 1'b0;
            halted  <= 1'b1;
            drain   <= '0;
        end else begin
            p_valid <= fetch;
            first   <= start_ok;

            if (fetch) begin
                pc_p <= fetch_pc;
            end

            if (start_ok) begin
                running <= 1'b1;
            end else if (stop_now | halt_now) begin
                running <= 1'b0;
            end

            if (start_ok) begin
                halted <= 1'b0;
            end else if (drain == 5'd1) begin
                halted <= 1'b1;
            end

            if (stop_now | halt_now) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != 5'd0) begin
                drain <= drain - 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            loop_active <= '0;
        end else if (start_ok) begin
            loop_active <= '0;
        end else if (issue) begin
            for (int level = 0; level < 4; level++) begin
                if (loop_setup[level]) begin
                    loop_active[level] <= 1'b1;
                end else if (loop_retire[level]) begin
                    loop_active[level] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            for (int level = 0; level < 4; level++) begin
                if (loop_setup[level]) begin
                    loop_start[level]     <= pc_p + 9'd1;
                    loop_end[level]       <= p_instr[57:49];
                    loop_remaining[level] <= p_instr[48:37];
                end else if (loop_take[level]) begin
                    loop_remaining[level] <= loop_remaining[level] - 12'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot in X and mode
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            x_valid     <= 1'b0;
            x_pop       <= 1'b0;
            x_push      <= 1'b0;
            x_recip     <= 1'b0;
            mode_wbdly  <= '0;
            mode_macdly <= '0;
        end else begin
            x_valid <= issue;
            x_pop   <= issue & p_pop;
            x_push  <= issue & p_push;
            x_recip <= issue & p_recip;

            if (issue & (p_op == OP_MODE)) begin
                mode_wbdly  <= p_instr[57:55];
                mode_macdly <= p_instr[54:53];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Push and reciprocal accounting
    // ------------------------------------------------------------------------

    logic       push_issue;
    logic       recip_issue;
    logic [4:0] recip_count;

    assign push_issue  = issue & p_push;
    assign recip_issue = issue & p_recip;

    always_ff @(posedge clk) begin
        if (rst) begin
            push_pending <= '0;
            recip_count  <= '0;
            recip_busy   <= 1'b0;
        end else begin
            if (push_issue & ~push_done) begin
                push_pending <= push_pending + 5'd1;
            end else if (~push_issue & push_done) begin
                push_pending <= push_pending - 5'd1;
            end

            // busy from X through t+18
            if (recip_issue) begin
                recip_count <= RECIP_CYCLES;
                recip_busy  <= 1'b1;
            end else if (recip_count != 5'd0) begin
                recip_count <= recip_count - 5'd1;
                recip_busy  <= (recip_count != 5'd1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic mac_event;
    logic mac_seen;

    assign mac_event = |lane_macs;

    always_ff @(posedge clk) begin
        if (rst | start_ok) begin
            cycles     <= '0;
            macs       <= '0;
            mac_seen   <= 1'b0;
            first_mac  <= '0;
            last_mac   <= '0;
            last_write <= '0;
        end else begin
            if (~halted) begin
                cycles <= cycles + 32'd1;
            end

            macs <= macs + {30'd0, lane_macs};

            if (mac_event) begin
                mac_seen <= 1'b1;
                last_mac <= cycles;
            end

            if (mac_event & ~mac_seen) begin
                first_mac <= cycles;
            end

            if (write_done) begin
                last_write <= cycles;
            end
        end
    end

endmodule
