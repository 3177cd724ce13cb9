// ----------------------------------------------------------------------------
// yaqui_sin.sv  Input stream port registers and FIFO
// ----------------------------------------------------------------------------
module yaqui_sin (
    input  logic        clk,
    input  logic        rst,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    input  logic        quiesce,
    input  logic        pop,
    output logic        s_axis_tready,
    output logic [4:0]  count,
    output logic [63:0] beat,
    output logic        beat_last,
    output logic        empty
);

    localparam int DEPTH     = 16;
    localparam int READY_MAX = 14;

    logic [63:0] port_data_q;
    logic        port_last_q;
    logic        port_valid_q;
    logic        ready_q;
    logic        ready_seen_q;
    logic        push;

    logic [64:0] fifo_q [DEPTH];
    logic [3:0]  write_ptr_q;
    logic [3:0]  read_ptr_q;
    logic [4:0]  count_q;
    logic [64:0] head;
    logic [4:0]  count_next;
    logic [4:0]  held_next;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Capture the port as it stands and qualify it one cycle later with a copy
    // of the ready that was shown, so no logic sits between pin and flop.
    always_ff @(posedge clk) begin
        port_data_q <= s_axis_tdata;
        port_last_q <= s_axis_tlast;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid_q <= 1'b0;
            ready_seen_q <= 1'b0;
        end
        else begin
            port_valid_q <= s_axis_tvalid;
            ready_seen_q <= ready_q;
        end
    end

    assign push = port_valid_q & ready_seen_q;

    // The beat on the port at this edge is not known in time, so count it
    // whenever ready is shown. Ready then never stands while 14 or more beats
    // are held, at the cost of a one-cycle dip near the threshold.
    assign count_next = count_q + {4'd0, push} - {4'd0, pop};
    assign held_next  = count_next + {4'd0, ready_q};

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end
        else begin
            ready_q <= ~quiesce & (held_next < READY_MAX[4:0]);
        end
    end

    assign s_axis_tready = ready_q;

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    assign head = fifo_q[read_ptr_q];

    always_ff @(posedge clk) begin
        if (push) begin
            fifo_q[write_ptr_q] <= {port_last_q, port_data_q};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            count_q     <= '0;
        end
        else begin
            write_ptr_q <= write_ptr_q + {3'd0, push};
            read_ptr_q  <= read_ptr_q + {3'd0, pop};
            count_q     <= count_next;
        end
    end

    assign count = count_q;
    assign empty = (count_q == 5'd0) & ~push;

    // ------------------------------------------------------------------------
    // Popped beat
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            beat      <= '0;
            beat_last <= 1'b0;
        end
        else if (pop) begin
            beat      <= head[63:0];
            beat_last <= head[64];
        end
        else begin
            beat <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // checked once reset is known
    no_overflow:  assert property (@(posedge clk) rst !== 1'b0 || !push || count_q < DEPTH[4:0] || pop);
    no_underflow: assert property (@(posedge clk) rst !== 1'b0 || !pop || count_q != 5'd0);

endmodule
