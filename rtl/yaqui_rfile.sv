// ----------------------------------------------------------------------------
// yaqui_rfile.sv  Clock-gated 32x32 register array
// ----------------------------------------------------------------------------
module yaqui_rfile (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [4:0]  rd_addr,
    input  logic        wr_en,
    input  logic [4:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        ld_en,
    input  logic        ld_we,
    input  logic [4:0]  ld_addr,
    input  logic [31:0] ld_wdata,
    output logic [31:0] rd_a,
    output logic [31:0] rd_b,
    output logic [31:0] ld_rdata
);

    localparam int WORDS = 32;

    logic [WORDS-1:0] word_write;
    logic [WORDS-1:0] word_clk;
    logic [31:0]      write_data;
    logic [31:0]      word      [WORDS];
    logic [31:0]      word_next [WORDS];

    logic [WORDS-1:0] read_select;
    logic [WORDS-1:0] read_select_q;
    logic             read_q;
    logic             ld_read_q;
    logic [31:0]      port_a;
    logic [31:0]      port_b;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // write port, the load port only while halted
    always_comb begin
        for (int i = 0; i < WORDS; i++) begin
            word_write[i] = (wr_en & (wr_addr == i[4:0])) | (ld_en & ld_we & (ld_addr == i[4:0]));
        end
    end

    assign write_data = ld_en ? ld_wdata : wr_data;

    // The words keep their contents through reset and are clocked only when
    // written, so they have neither reset nor enable.
    for (genvar i = 0; i < WORDS; i++) begin : words
        yaqui_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_write[i]),
            .test_enable (scan_en),
            .gated_clk   (word_clk[i])
        );

        logic [31:0] value_q;

        always_ff @(posedge word_clk[i]) begin
            value_q <= write_data;
        end

        assign word[i] = value_q;

        // port b reads the next word, so wire its select rotated by one
        assign word_next[i] = word[(i + 1) % WORDS];
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q    <= 1'b0;
            ld_read_q <= 1'b0;
        end
        else begin
            read_q    <= rd_en;
            ld_read_q <= ld_en & ~ld_we;
        end
    end

    // Decode the address at X into a one-hot select, zero when idle, so the
    // R stage is an AND-OR per bit instead of a mux tree on a 1024-pin select.
    always_comb begin
        for (int i = 0; i < WORDS; i++) begin
            read_select[i] = (ld_en & ~ld_we & (ld_addr == i[4:0])) | (~ld_en & rd_en & (rd_addr == i[4:0]));
        end
    end

    always_ff @(posedge clk) begin
        read_select_q <= read_select;
    end

    always_comb begin
        port_a = '0;
        port_b = '0;
        for (int i = 0; i < WORDS; i++) begin
            port_a = port_a | ({32{read_select_q[i]}} & word[i]);
            port_b = port_b | ({32{read_select_q[i]}} & word_next[i]);
        end
    end

    assign rd_a     = read_q ? port_a : '0;
    assign rd_b     = read_q ? port_b : '0;
    assign ld_rdata = ld_read_q ? port_a : '0;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // load port only with the pipeline idle, checked once reset is known
    ld_alone: assert property (@(posedge clk) rst !== 1'b0 || !ld_en || (!rd_en && !wr_en));

endmodule
