// ----------------------------------------------------------------------------
// yaqui_sync.sv  Two-flop synchronizer with synchronous reset
// ----------------------------------------------------------------------------
module yaqui_sync #(
    parameter int              WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    // Keep the two stages adjacent: any logic between them shortens the
    // settling time left for a metastable first stage.
    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_q <= RESET_VALUE;
            stage2_q <= RESET_VALUE;
        end
        else begin
            stage1_q <= d;
            stage2_q <= stage1_q;
        end
    end

    assign q = stage2_q;

endmodule
