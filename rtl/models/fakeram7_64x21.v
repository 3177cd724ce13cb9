// ----------------------------------------------------------------------------
// fakeram7_64x21.v  Behavioural model of the 64x21 memory macro
// ----------------------------------------------------------------------------
module fakeram7_64x21 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [20:0]  rd_out;
    input      [5:0]   addr_in;
    input              we_in;
    input      [20:0]  wd_in;
    input              clk;
    input              ce_in;

    reg [20:0] mem [0:63];
    integer i;

    // A disabled macro leaves its output undefined. An unknown enable, write
    // enable or address may have written anywhere, so the array goes unknown.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {21{1'bx}};
        end
        else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end
        else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out       <= mem[addr_in];
            mem[addr_in] <= wd_in;
        end
        else if (ce_in !== 1'b1 && we_in === 1'b0) begin
            rd_out <= {21{1'bx}};
        end
        else begin
            rd_out <= {21{1'bx}};
            for (i = 0; i < 64; i = i + 1) begin
                mem[i] <= {21{1'bx}};
            end
        end
    end

endmodule
