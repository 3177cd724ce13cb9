// ----------------------------------------------------------------------------
// yaqui_clamp.sv  Isolation clamp to zero, one AND cell per bit
// ----------------------------------------------------------------------------
module yaqui_clamp #(
    parameter int WIDTH = 1
) (
    input  logic             pass,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Instantiate the cells so that synthesis cannot merge the clamp into
    // the logic on either side of the domain boundary.
    for (genvar i = 0; i < WIDTH; i++) begin : bits
        AND2x2_ASAP7_75t_R u_and (
            .Y (q[i]),
            .A (d[i]),
            .B (pass)
        );
    end

endmodule
