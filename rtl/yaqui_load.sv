// ----------------------------------------------------------------------------
// yaqui_load.sv  Engine side of the register and load crossing
// ----------------------------------------------------------------------------

module yaqui_load (
    input  logic         clk,
    input  logic         rst,

    // crossing
    input  logic         xreq,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  xaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  xwdata,
    input  logic         xwrite,
    output logic         xack,
    output logic         xerr,
    output logic [31:0]  xrdata,

    // engine state
    input  logic         running,
    input  logic         halted,
    input  logic         quiesced,
    input  logic         in_empty,
    input  logic         out_empty,
    input  logic         recip_busy,
    input  logic         in_last,
    input  logic [1:0]   bank_drop,
    input  logic [8:0]   pc_p,
    input  logic [2:0]   mode_wbdly,
    input  logic [1:0]   mode_macdly,
    input  logic [31:0]  cycles,
    input  logic [31:0]  macs,
    input  logic [31:0]  first_mac,
    input  logic [31:0]  last_mac,
    input  logic [31:0]  last_write,

    // control
    output logic         start,
    output logic         stop,
    output logic [8:0]   start_pc,
    output logic [1:0]   bank_dropped,

    // firmware
    output logic         ld_fw_en,
    output logic         ld_fw_we,
    output logic [8:0]   ld_fw_addr,
    output logic [63:0]  ld_fw_wdata,
    input  logic [63:0]  ld_fw_rdata,

    // data banks
    output logic         ld_bank0_en,
    output logic         ld_bank0_we,
    output logic [8:0]   ld_bank0_addr,
    output logic [63:0]  ld_bank0_wdata,
    input  logic [63:0]  ld_bank0_rdata,
    output logic         ld_bank1_en,
    output logic         ld_bank1_we,
    output logic [8:0]   ld_bank1_addr,
    output logic [63:0]  ld_bank1_wdata,
    input  logic [63:0]  ld_bank1_rdata,

    // profile tables
    output logic         ld_prof_en,
    output logic         ld_prof_we,
    output logic [2:0]   ld_prof_table,
    output logic [5:0]   ld_prof_addr,
    output logic [27:0]  ld_prof_wdata,
    input  logic [27:0]  ld_prof_rdata,

    // register arrays
    output logic         ld_rf0_en,
    output logic         ld_rf0_we,
    output logic [4:0]   ld_rf0_addr,
    output logic [31:0]  ld_rf0_wdata,
    input  logic [31:0]  ld_rf0_rdata,
    output logic         ld_rf1_en,
    output logic         ld_rf1_we,
    output logic [4:0]   ld_rf1_addr,
    output logic [31:0]  ld_rf1_wdata,
    input  logic [31:0]  ld_rf1_rdata,

    // address generators, generator g at bits [32g+31:32g]
    output logic [4:0]   ld_ag_en,
    output logic         ld_ag_we,
    output logic [1:0]   ld_ag_reg,
    output logic [31:0]  ld_ag_wdata,
    input  logic [159:0] ld_ag_rdata
);

    localparam logic [3:0] REG_CTRL       = 4'd0;
    localparam logic [3:0] REG_STATUS     = 4'd1;
    localparam logic [3:0] REG_START_PC   = 4'd2;
    localparam logic [3:0] REG_PC         = 4'd3;
    localparam logic [3:0] REG_ERROR      = 4'd4;
    localparam logic [3:0] REG_MODE       = 4'd5;
    localparam logic [3:0] REG_CYCLES     = 4'd6;
    localparam logic [3:0] REG_MACS       = 4'd7;
    localparam logic [3:0] REG_FIRST_MAC  = 4'd8;
    localparam logic [3:0] REG_LAST_MAC   = 4'd9;
    localparam logic [3:0] REG_LAST_WRITE = 4'd10;

    // ------------------------------------------------------------------------
    // Request synchronizer and stale rule
    // ------------------------------------------------------------------------

    logic       request;
    logic [1:0] primed;
    logic       seen_low;

    yaqui_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (xreq),
        .q   (request)
    );

    // The synchronizer output means nothing until its two stages have taken
    // the real request, so the stale check waits two cycles after reset.
    always_ff @(posedge clk) begin
        if (rst) begin
            primed   <= '0;
            seen_low <= 1'b0;
        end else begin
            primed <= {primed[0], 1'b1};
            if (primed[1] & ~request) begin
                seen_low <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic accept;
    logic access_q;
    logic read_q;
    logic in_regs;
    logic is_local;
    logic is_ag;
    logic is_fw;
    logic is_bank0;
    logic is_bank1;
    logic is_prof;
    logic is_rf0;
    logic is_rf1;
    logic is_wide;
    logic is_memory;
    logic open_write;
    logic refuse;
    logic hold_low;

    assign accept = primed[1] & request & ~xack & ~access_q & ~read_q;

    assign in_regs  = (xaddr[15:8] == 8'h00);
    assign is_local = in_regs & (xaddr[7:6] == 2'b01) & (xaddr[5:2] <= REG_LAST_WRITE);
    assign is_ag    = in_regs & xaddr[7] & (xaddr[6:4] <= 3'd4);
    assign is_fw    = (xaddr[15:12] == 4'h1);
    assign is_bank0 = (xaddr[15:12] == 4'h2);
    assign is_bank1 = (xaddr[15:12] == 4'h3);
    assign is_prof  = (xaddr[15:11] == 5'b01000) & (xaddr[10:8] <= 3'd5);
    assign is_rf0   = (xaddr[15:7] == 9'b0101_0000_0);
    assign is_rf1   = (xaddr[15:7] == 9'b0101_0000_1);

    assign is_wide   = is_fw | is_bank0 | is_bank1;
    assign is_memory = is_wide | is_prof | is_rf0 | is_rf1;

    // CTRL and ERROR stay writable while the engine runs
    assign open_write = is_local & ((xaddr[5:2] == REG_CTRL) | (xaddr[5:2] == REG_ERROR));

    assign refuse = ~seen_low
                  | ~(is_local | is_ag | is_memory)
                  | (is_memory & ~halted)
                  | (xwrite & ~halted & ~open_write);

    assign hold_low = xwrite & is_wide & ~xaddr[2];

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------
    // The first cycle decodes and captures, the second drives the load buses
    // and the register writes, the third returns memory read data.

    logic [9:0]  offset_q;
    logic        write_q;
    logic [31:0] word_q;
    logic [31:0] held_q;
    logic        to_fw;
    logic        to_bank0;
    logic        to_bank1;
    logic        to_prof;
    logic        to_rf0;
    logic        to_rf1;
    logic        to_ag;
    logic        to_local;
    logic        to_memory;
    logic [31:0] register_rdata;
    logic [31:0] memory_rdata;

    assign to_memory = to_fw | to_bank0 | to_bank1 | to_prof | to_rf0 | to_rf1;

    always_ff @(posedge clk) begin
        if (rst) begin
            access_q <= 1'b0;
            read_q   <= 1'b0;
            to_fw    <= 1'b0;
            to_bank0 <= 1'b0;
            to_bank1 <= 1'b0;
            to_prof  <= 1'b0;
            to_rf0   <= 1'b0;
            to_rf1   <= 1'b0;
            to_ag    <= 1'b0;
            to_local <= 1'b0;
            xack     <= 1'b0;
            // An acknowledge already on its way to the strip when rst_n
            // arrives must not complete with reset data, so the error flag
            // resets high
            xerr     <= 1'b1;
            xrdata   <= '0;
            held_q   <= '0;
        end else begin
            access_q <= accept & ~refuse;
            read_q   <= access_q & to_memory;

            if (accept) begin
                to_fw    <= is_fw & ~hold_low;
                to_bank0 <= is_bank0 & ~hold_low;
                to_bank1 <= is_bank1 & ~hold_low;
                to_prof  <= is_prof;
                to_rf0   <= is_rf0;
                to_rf1   <= is_rf1;
                to_ag    <= is_ag;
                to_local <= is_local;
            end

            if (accept & ~refuse & hold_low) begin
                held_q <= xwdata;
            end

            if (accept & refuse) begin
                xack   <= 1'b1;
                xerr   <= 1'b1;
                xrdata <= '0;
            end else if (access_q & ~to_memory) begin
                xack   <= 1'b1;
                xerr   <= 1'b0;
                xrdata <= register_rdata;
            end else if (read_q) begin
                xack   <= 1'b1;
                xerr   <= 1'b0;
                xrdata <= write_q ? '0 : memory_rdata;
            end else if (~request) begin
                xack <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            offset_q <= xaddr[11:2];
            write_q  <= xwrite;
            word_q   <= xwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Load buses
    // ------------------------------------------------------------------------

    assign ld_fw_en       = access_q & to_fw;
    assign ld_fw_we       = ld_fw_en & write_q;
    assign ld_fw_addr     = offset_q[9:1];
    assign ld_fw_wdata    = {word_q, held_q};

    assign ld_bank0_en    = access_q & to_bank0;
    assign ld_bank0_we    = ld_bank0_en & write_q;
    assign ld_bank0_addr  = offset_q[9:1];
    assign ld_bank0_wdata = {word_q, held_q};

    assign ld_bank1_en    = access_q & to_bank1;
    assign ld_bank1_we    = ld_bank1_en & write_q;
    assign ld_bank1_addr  = offset_q[9:1];
    assign ld_bank1_wdata = {word_q, held_q};

    assign ld_prof_en     = access_q & to_prof;
    assign ld_prof_we     = ld_prof_en & write_q;
    assign ld_prof_table  = offset_q[8:6];
    assign ld_prof_addr   = offset_q[5:0];
    assign ld_prof_wdata  = word_q[27:0];

    assign ld_rf0_en      = access_q & to_rf0;
    assign ld_rf0_we      = ld_rf0_en & write_q;
    assign ld_rf0_addr    = offset_q[4:0];
    assign ld_rf0_wdata   = word_q;

    assign ld_rf1_en      = access_q & to_rf1;
    assign ld_rf1_we      = ld_rf1_en & write_q;
    assign ld_rf1_addr    = offset_q[4:0];
    assign ld_rf1_wdata   = word_q;

    always_comb begin
        for (int g = 0; g < 5; g++) begin
            ld_ag_en[g] = access_q & to_ag & (offset_q[4:2] == 3'(g));
        end
    end

    assign ld_ag_we    = write_q;
    assign ld_ag_reg   = offset_q[1:0];
    assign ld_ag_wdata = word_q;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] local_rdata;
    logic [31:0] ag_rdata;
    logic [63:0] wide_rdata;

    always_comb begin
        case (offset_q[3:0])
            REG_STATUS:     local_rdata = {23'd0, in_last, recip_busy, bank_dropped, out_empty, in_empty, quiesced, halted, running};
            REG_START_PC:   local_rdata = {23'd0, start_pc};
            REG_PC:         local_rdata = {23'd0, pc_p};
            REG_ERROR:      local_rdata = {30'd0, bank_dropped};
            REG_MODE:       local_rdata = {26'd0, mode_macdly, 1'b0, mode_wbdly};
            REG_CYCLES:     local_rdata = cycles;
            REG_MACS:       local_rdata = macs;
            REG_FIRST_MAC:  local_rdata = first_mac;
            REG_LAST_MAC:   local_rdata = last_mac;
            REG_LAST_WRITE: local_rdata = last_write;
            default:        local_rdata = '0;
        endcase
    end

    always_comb begin
        case (offset_q[4:2])
            3'd0:    ag_rdata = ld_ag_rdata[31:0];
            3'd1:    ag_rdata = ld_ag_rdata[63:32];
            3'd2:    ag_rdata = ld_ag_rdata[95:64];
            3'd3:    ag_rdata = ld_ag_rdata[127:96];
            default: ag_rdata = ld_ag_rdata[159:128];
        endcase
    end

    assign register_rdata = to_ag ? ag_rdata : local_rdata;

    assign wide_rdata = ({64{to_fw}} & ld_fw_rdata)
                      | ({64{to_bank0}} & ld_bank0_rdata)
                      | ({64{to_bank1}} & ld_bank1_rdata);

    assign memory_rdata = (offset_q[0] ? wide_rdata[63:32] : wide_rdata[31:0])
                        | ({32{to_prof}} & {4'd0, ld_prof_rdata})
                        | ({32{to_rf0}} & ld_rf0_rdata)
                        | ({32{to_rf1}} & ld_rf1_rdata);

    // ------------------------------------------------------------------------
    // Engine registers
    // ------------------------------------------------------------------------

    logic       local_write;
    logic [1:0] error_clear;

    assign local_write = access_q & to_local & write_q;
    assign error_clear = {2{local_write & (offset_q[3:0] == REG_ERROR)}} & word_q[1:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            start        <= 1'b0;
            stop         <= 1'b0;
            start_pc     <= '0;
            bank_dropped <= '0;
        end else begin
            start        <= local_write & (offset_q[3:0] == REG_CTRL) & word_q[0];
            stop         <= local_write & (offset_q[3:0] == REG_CTRL) & word_q[1];
            bank_dropped <= bank_drop | (bank_dropped & ~error_clear);

            if (local_write & (offset_q[3:0] == REG_START_PC)) begin
                start_pc <= word_q[8:0];
            end
        end
    end

endmodule
