// ----------------------------------------------------------------------------
// yaqui_sout.sv  Output stream FIFO and two-register output stage
// ----------------------------------------------------------------------------
module yaqui_sout (
    input  logic        clk,
    input  logic        rst,
    input  logic        push,
    input  logic [63:0] push_data,
    input  logic        push_last,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic [4:0]  count,
    output logic        empty
);

    localparam int DEPTH = 16;

    logic [64:0] fifo_q [DEPTH];
    logic [3:0]  write_ptr_q;
    logic [3:0]  read_ptr_q;
    logic [4:0]  count_q;
    logic [64:0] head;
    logic        fetch;

    // output stage: O drives the port, K waits behind it
    logic [64:0] out_q;
    logic        out_valid_q;
    logic [64:0] skid_q;
    logic        skid_valid_q;
    logic        out_stays;

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    assign head = fifo_q[read_ptr_q];

    // Refill from registered state only, so the ready input reaches no FIFO
    // pointer, count or read mux. K fills only behind O, so a free K means
    // fewer than two beats are staged.
    assign fetch = (count_q != 5'd0) & ~skid_valid_q;

    always_ff @(posedge clk) begin
        if (push) begin
            fifo_q[write_ptr_q] <= {push_last, push_data};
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
            read_ptr_q  <= read_ptr_q + {3'd0, fetch};
            count_q     <= count_q + {4'd0, push} - {4'd0, fetch};
        end
    end

    assign count = count_q;
    assign empty = (count_q == 5'd0) & ~out_valid_q;

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    assign out_stays = out_valid_q & ~m_axis_tready;

    // O keeps its beat, else takes K, else the FIFO head, else clears. The
    // data fall to 0 with tvalid, so that clamping never moves a pin.
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
        end
        else begin
            out_valid_q <= out_stays | skid_valid_q | fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_q <= '0;
        end
        else if (~out_stays & skid_valid_q) begin
            out_q <= skid_q;
        end
        else if (~out_stays & fetch) begin
            out_q <= head;
        end
        else if (~out_stays) begin
            out_q <= '0;
        end
    end

    // K is loaded whenever the head arrives behind an occupied O, whether or
    // not O is taken, so that only its valid bit depends on the ready input.
    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid_q <= 1'b0;
        end
        else begin
            skid_valid_q <= out_stays & (skid_valid_q | fetch);
        end
    end

    always_ff @(posedge clk) begin
        if (fetch & out_valid_q) begin
            skid_q <= head;
        end
    end

    assign m_axis_tdata  = out_q[63:0];
    assign m_axis_tlast  = out_q[64];
    assign m_axis_tvalid = out_valid_q;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // checked once reset is known
    no_overflow: assert property (@(posedge clk) rst !== 1'b0 || !push || count_q < DEPTH[4:0] || fetch);

endmodule
