// ----------------------------------------------------------------------------
// yaqui_agen.sv  Modulo address generator
// ----------------------------------------------------------------------------

module yaqui_agen (
    input  logic        clk,
    input  logic        rst,
    input  logic        x_valid,
    input  logic [4:0]  field,
    input  logic        ld_en,
    input  logic        ld_we,
    input  logic [1:0]  ld_reg,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] ld_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  addr,
    output logic [31:0] ld_rdata
);

    localparam logic [2:0] UPDATE_NONE = 3'd0;
    localparam logic [2:0] UPDATE_BASE = 3'd7;

    logic [8:0] base;
    logic [8:0] length;
    logic [8:0] stride;
    logic [8:0] pointer [4];

    // ------------------------------------------------------------------------
    // Address and step
    // ------------------------------------------------------------------------

    logic [1:0]  select;
    logic [2:0]  update;
    logic [10:0] step;

    assign select = field[1:0];
    assign update = field[4:2];
    assign addr   = pointer[select];

    always_comb begin
        case (update)
            3'd1:    step = 11'd1;
            3'd2:    step = 11'd2;
            3'd3:    step = 11'd4;
            3'd4:    step = 11'h7ff;
            3'd5:    step = {2'b00, stride};
            3'd6:    step = 11'd0 - {2'b00, stride};
            default: step = 11'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Modulo wrap
    // ------------------------------------------------------------------------
    // The sum and both bounds are compared in 11-bit signed form; only the
    // result is cut to 9 bits. Compared in 9 bits, a step below address 0
    // wraps to the top and the window check misses it. A length of 0 stands
    // for 512, which adds or removes nothing modulo 512.

    logic [10:0] sum;
    logic [10:0] limit;
    logic        over;
    logic        under;
    logic [8:0]  wrapped;
    logic [8:0]  next;

    assign sum   = {2'b00, addr} + step;
    assign limit = {2'b00, base} + {1'b0, (length == 9'd0), length};
    assign over  = $signed(sum) >= $signed(limit);
    assign under = $signed(sum) < $signed({2'b00, base});

    always_comb begin
        if (over) begin
            wrapped = sum[8:0] - length;
        end else if (under) begin
            wrapped = sum[8:0] + length;
        end else begin
            wrapped = sum[8:0];
        end
    end

    assign next = (update == UPDATE_BASE) ? base : wrapped;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic load;

    assign load = ld_en & ld_we;

    always_ff @(posedge clk) begin
        if (rst) begin
            base    <= '0;
            length  <= '0;
            stride  <= '0;
            pointer <= '{default: '0};
        end else if (load) begin
            case (ld_reg)
                2'd0: begin
                    base   <= ld_wdata[8:0];
                    length <= ld_wdata[24:16];
                end
                2'd1: begin
                    stride <= ld_wdata[8:0];
                end
                2'd2: begin
                    pointer[0] <= ld_wdata[8:0];
                    pointer[1] <= ld_wdata[24:16];
                end
                default: begin
                    pointer[2] <= ld_wdata[8:0];
                    pointer[3] <= ld_wdata[24:16];
                end
            endcase
        end else if (x_valid & (update != UPDATE_NONE)) begin
            pointer[select] <= next;
        end
    end

    always_comb begin
        case (ld_reg)
            2'd0:    ld_rdata = {7'd0, length, 7'd0, base};
            2'd1:    ld_rdata = {23'd0, stride};
            2'd2:    ld_rdata = {7'd0, pointer[1], 7'd0, pointer[0]};
            default: ld_rdata = {7'd0, pointer[3], 7'd0, pointer[2]};
        endcase
    end

endmodule
