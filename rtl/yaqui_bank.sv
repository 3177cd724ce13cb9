// ----------------------------------------------------------------------------
// yaqui_bank.sv  Data bank with write buffer
// ----------------------------------------------------------------------------
module yaqui_bank (
    input  logic         clk,
    input  logic         rst,
    input  logic         rd_en,
    input  logic         rd_double,
    input  logic [8:0]   rd_addr,
    input  logic         wr_en,
    input  logic [8:0]   wr_addr,
    input  logic [63:0]  wr_data,
    input  logic         ld_en,
    input  logic         ld_we,
    input  logic [8:0]   ld_addr,
    input  logic [63:0]  ld_wdata,
    output logic [127:0] rd_data,
    output logic [63:0]  ld_rdata,
    output logic         drop
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // macro ports, index 0 even, 1 odd
    logic [1:0]  macro_ce;
    logic [1:0]  macro_we;
    logic [7:0]  macro_addr  [2];
    logic [63:0] macro_wdata [2];
    logic [63:0] macro_rdata [2];

    // write buffer, slot 0 older
    logic [1:0]  buffer_valid;
    logic [8:0]  buffer_addr [2];
    logic [63:0] buffer_data [2];

    logic [1:0]  read_macro;
    logic [1:0]  waiting;
    logic [1:0]  oldest_slot0;
    logic [1:0]  oldest_slot1;
    logic [1:0]  write_other;
    logic [7:0]  other_row   [2];
    logic [63:0] other_data  [2];
    logic [1:0]  slot_retire;
    logic [1:0]  slot_keep;
    logic        write_direct;
    logic        write_queue;
    logic        write_accept;

    logic [1:0]  hit_slot0;
    logic [1:0]  hit_slot1;
    logic [1:0]  hit;
    logic [1:0]  hit_stays1;
    logic [1:0]  low_macro;
    logic        high_read;
    logic [3:0]  low_select_q;
    logic [2:0]  high_select_q;

    logic        ld_read_q;
    logic        ld_odd_q;

    // ------------------------------------------------------------------------
    // Access decisions
    // ------------------------------------------------------------------------

    assign read_macro[0] = rd_en & (rd_double | ~rd_addr[0]);
    assign read_macro[1] = rd_en & (rd_double | rd_addr[0]);

    // Everything below except the final read gating comes from registers or
    // from the write-back and load ports, so the late read address only
    // passes one gate or mux on its way to the macro pins.
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            oldest_slot0[m] = buffer_valid[0] & (buffer_addr[0][0] == m[0]);
            oldest_slot1[m] = ~oldest_slot0[m] & buffer_valid[1] & (buffer_addr[1][0] == m[0]);
            waiting[m]      = oldest_slot0[m] | oldest_slot1[m];

            write_other[m] = waiting[m]
                           | (wr_en & (wr_addr[0] == m[0]))
                           | (ld_en & ld_we & (ld_addr[0] == m[0]));

            if (oldest_slot0[m]) begin
                other_row[m]  = buffer_addr[0][8:1];
                other_data[m] = buffer_data[0];
            end
            else if (oldest_slot1[m]) begin
                other_row[m]  = buffer_addr[1][8:1];
                other_data[m] = buffer_data[1];
            end
            else if (ld_en) begin
                other_row[m]  = ld_addr[8:1];
                other_data[m] = ld_wdata;
            end
            else begin
                other_row[m]  = wr_addr[8:1];
                other_data[m] = wr_data;
            end

            macro_we[m]    = ~read_macro[m] & write_other[m];
            macro_ce[m]    = read_macro[m] | write_other[m] | (ld_en & (ld_addr[0] == m[0]));
            macro_addr[m]  = read_macro[m] ? rd_addr[8:1] : other_row[m];
            macro_wdata[m] = other_data[m];
        end
    end

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    // retire the oldest entry of each macro that is not read
    assign slot_retire[0] = buffer_valid[0] & ~read_macro[buffer_addr[0][0]];
    assign slot_retire[1] = buffer_valid[1] & ~read_macro[buffer_addr[1][0]] & (buffer_addr[1][0] != buffer_addr[0][0]);
    assign slot_keep      = buffer_valid & ~slot_retire;

    // direct write or queue
    assign write_direct = wr_en & ~read_macro[wr_addr[0]] & ~waiting[wr_addr[0]];
    assign write_queue  = wr_en & ~write_direct;
    assign write_accept = write_queue & ~(slot_keep[0] & slot_keep[1]);
    assign drop         = write_queue & slot_keep[0] & slot_keep[1];

    // compact toward slot 0, new entry last
    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_valid <= 2'b00;
        end
        else begin
            buffer_valid[0] <= slot_keep[0] | slot_keep[1] | write_accept;
            buffer_valid[1] <= (slot_keep[0] & slot_keep[1]) | ((slot_keep[0] | slot_keep[1]) & write_accept);
        end
    end

    always_ff @(posedge clk) begin
        if (~slot_keep[0] & slot_keep[1]) begin
            buffer_addr[0] <= buffer_addr[1];
            buffer_data[0] <= buffer_data[1];
        end
        else if (~slot_keep[0] & write_accept) begin
            buffer_addr[0] <= wr_addr;
            buffer_data[0] <= wr_data;
        end
    end

    always_ff @(posedge clk) begin
        if ((slot_keep[0] ^ slot_keep[1]) & write_accept) begin
            buffer_addr[1] <= wr_addr;
            buffer_data[1] <= wr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding
    // ------------------------------------------------------------------------

    // Compare against the buffer as it stands at the read edge, so a write
    // arriving at that edge is not seen. A matched entry cannot retire while
    // its macro is read; only its slot may move, from 1 to 0.
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            hit_slot0[m] = read_macro[m] & buffer_valid[0] & (buffer_addr[0] == {rd_addr[8:1], m[0]});
            hit_slot1[m] = read_macro[m] & buffer_valid[1] & (buffer_addr[1] == {rd_addr[8:1], m[0]});
        end
    end

    assign hit        = hit_slot0 | hit_slot1;
    assign hit_stays1 = hit_slot1 & {2{slot_keep[0]}};

    // low word from the even macro, or from the odd one on a single odd read
    assign low_macro[0] = read_macro[0];
    assign low_macro[1] = read_macro[1] & ~read_macro[0];
    assign high_read    = read_macro[0] & read_macro[1];

    // One-hot output selects, decided at the read edge so that the R stage
    // is a single AND-OR behind the macro access time.
    always_ff @(posedge clk) begin
        if (rst) begin
            low_select_q  <= '0;
            high_select_q <= '0;
        end
        else begin
            low_select_q[0]  <= low_macro[0] & ~hit[0];
            low_select_q[1]  <= low_macro[1] & ~hit[1];
            low_select_q[2]  <= (low_macro[0] & hit[0] & ~hit_stays1[0]) | (low_macro[1] & hit[1] & ~hit_stays1[1]);
            low_select_q[3]  <= (low_macro[0] & hit_stays1[0]) | (low_macro[1] & hit_stays1[1]);
            high_select_q[0] <= high_read & ~hit[1];
            high_select_q[1] <= high_read & hit[1] & ~hit_stays1[1];
            high_select_q[2] <= high_read & hit_stays1[1];
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // An unselected macro output is undefined and is masked here
    assign rd_data[63:0] = ({64{low_select_q[0]}} & macro_rdata[0])
                         | ({64{low_select_q[1]}} & macro_rdata[1])
                         | ({64{low_select_q[2]}} & buffer_data[0])
                         | ({64{low_select_q[3]}} & buffer_data[1]);

    assign rd_data[127:64] = ({64{high_select_q[0]}} & macro_rdata[1])
                           | ({64{high_select_q[1]}} & buffer_data[0])
                           | ({64{high_select_q[2]}} & buffer_data[1]);

    // ------------------------------------------------------------------------
    // Load port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_read_q <= 1'b0;
        end
        else begin
            ld_read_q <= ld_en & ~ld_we;
        end
    end

    always_ff @(posedge clk) begin
        ld_odd_q <= ld_addr[0];
    end

    always_comb begin
        ld_rdata = '0;
        if (ld_read_q) begin
            ld_rdata = macro_rdata[ld_odd_q];
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    yaqui_ram_256x64 u_ram0 (
        .clk   (clk),
        .ce    (macro_ce[0]),
        .we    (macro_we[0]),
        .addr  (macro_addr[0]),
        .wdata (macro_wdata[0]),
        .rdata (macro_rdata[0])
    );

    yaqui_ram_256x64 u_ram1 (
        .clk   (clk),
        .ce    (macro_ce[1]),
        .we    (macro_we[1]),
        .addr  (macro_addr[1]),
        .wdata (macro_wdata[1]),
        .rdata (macro_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // load port only with the pipeline idle, checked once reset is known
    ld_alone: assert property (@(posedge clk) rst !== 1'b0 || !ld_en || (!rd_en && !wr_en && buffer_valid == 2'b00));

endmodule
